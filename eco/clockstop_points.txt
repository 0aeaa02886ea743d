# Clock stop points of release 1.1 beside release 1.0's: frames starting at restart edges 5 to 10,
# which release 1.0's bench does not offer. The reset pin rises after edge 4, so edge S is 5, and a
# frame starting at edge 8 or earlier is discarded and one starting at edge 9 or later accepted.
rx0_r05 +stop_clock=rx0 +stop_ns=20000 +restart_frame=5                # frame starting at edge S
rx0_r06 +stop_clock=rx0 +stop_ns=20000 +restart_frame=6
rx0_r07 +stop_clock=rx0 +stop_ns=20000 +restart_frame=7
rx0_r08 +stop_clock=rx0 +stop_ns=20000 +restart_frame=8                # last edge discarded, S+3
rx0_r09 +stop_clock=rx0 +stop_ns=20000 +restart_frame=9                # first edge accepted, S+4
rx0_r10 +stop_clock=rx0 +stop_ns=20000 +restart_frame=10
rx1_r05 +stop_clock=rx1 +stop_ns=20000 +restart_frame=5                # frame starting at edge S
rx1_r06 +stop_clock=rx1 +stop_ns=20000 +restart_frame=6
rx1_r07 +stop_clock=rx1 +stop_ns=20000 +restart_frame=7
rx1_r08 +stop_clock=rx1 +stop_ns=20000 +restart_frame=8                # last edge discarded, S+3
rx1_r09 +stop_clock=rx1 +stop_ns=20000 +restart_frame=9                # first edge accepted, S+4
rx1_r10 +stop_clock=rx1 +stop_ns=20000 +restart_frame=10
