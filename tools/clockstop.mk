# Simulator command line of the clock stop sweep, included by the top Makefile

# One stop point a run, on one simulation thread. The runs share the compiled image through the cache.
CLOCKSTOP_SIM = poppy sim -f $(1) --top valance_irt_tb --seed 1 --threads 1 --build-threads 1 --cache $(2)
