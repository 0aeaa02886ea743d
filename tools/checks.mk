# Simulator and timer command lines of the project's own checks, included by the top Makefile

CHECK_THREADS := 4
CHECK_SEED ?= 1

# Cell models from the typical Liberty. The read leaves out the clock gate, whose model is in tests/cells.
CELL_MODELS = yosys -q -p "read_liberty -ignore_miss_func $(TYPICAL_LIB); write_verilog -noattr $(1)"

# Scan shift on the routed netlist, two states from a random start
SCAN_SIM_BUILD = verilator --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique +define+FUNCTIONAL \
  --top-module scan_shift_tb -Mdir $(1) -o scan_shift_tb
SCAN_SIM_RUN = +verilator+rand+reset+2 +verilator+seed+$(CHECK_SEED)

# Reset check on the RTL, four states from an all-X start
RESET_X_SIM = poppy sim -f $(1) --top reset_x_tb --seed $(CHECK_SEED) --threads $(CHECK_THREADS)

# Host writes cut by reg_rst_n on the RTL, with forced request fields, four states
HOST_RESET_SIM = poppy sim -f $(1) --top host_reset_tb --seed $(CHECK_SEED) --threads $(CHECK_THREADS)

# Provider arbitration on the bench's runs, four states
ARBITER_SIM = poppy sim -f $(1) --top valance_irt_tb --seed $(CHECK_SEED) --threads $(CHECK_THREADS)

# Recovery and removal on the routed database, one corner a session
ROUTED_TIMER = laypnr -no_init -threads $(CHECK_THREADS) -exit
