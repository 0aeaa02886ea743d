# Valance-IRT release 1.1 sign-off: the receive-idle ECO on release 1.0's routed block
# It differs from the release 1.0 configuration in the design (the patched copy), the ECO's files,
# the [frozen] table, the ECO's goals and the own checks, which run on the ECO's block.
include = "signoff/valance_irt.limits.toml"
name = "valance_irt-eco"
design = "eco/design.json"
patience = 3

[vars]
synth = "build/eco/synth"
layout = "build/layout/results/ihp-sg13g2/valance_irt/rx_idle"
start = "build/layout/results/ihp-sg13g2/valance_irt/eco"

[files]
synth = "$synth/valance_irt.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The kit's extra rule decks ran for over two and a half hours on this die (R07), so the whole run
# leaves them out, as the release 1.0 configuration does, and they run once apart on the ECO's GDS.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO starts from release 1.0's routed block and keeps its ports, pins, outline, clock tree and
# placement.
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_port_rx0.idle_seen_q$_DFFE_PP0P_", "u_port_rx1.idle_seen_q$_DFFE_PP0P_",
  "_099984_", "_099985_", "_099991_", "_099992_", "_099993_", "_099994_", "_099999_", "_100001_",
  "_100002_", "_100003_", "_100511_", "_100512_", "_108993_", "_108994_", "_109134_", "_109136_",
  "_109137_", "_116330_", "_116331_", "_116332_", "_116333_", "_116334_", "_116335_", "_120229_",
  "_123865_", "_123866_", "_123867_", "_123868_", "_123869_",
]
reason = "the two idle flops are new sinks of core_clk leaves with room under the fanout limit, and the 29 gates are the old next-state cones of state_q, which nothing reads after the change"

# The ECO's own targets
# The cone step finds 124 gates for the six changed flops, 13 of them buffers that are not copied,
# and about a third of the rest equal a gate of the block; with the two flops and repair that is
# about 80 cells added and 30 removed. No release cell may move, and the nets routed anew are
# the new cells' nets, the nets that lost a pin and the leaves that the new flops join.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Board and neighbour side of every port: a mid-size buffer driving the pin, and about 10 fF of pad or neighbour input
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Scan ports in func: held still by the tester, a quarter of the core_clk period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock-domain crossings, as the specification's crossing section lists them

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "tx_rst0_n", "tx_rst1_n", "reg_rst_n"]
to = ["u_*_reset.sync_q", "u_*_reset.release_q", "u_*_clear_sync.meta_q"]
reason = "raw reset pins, asserted at once and released through the reset_sync of each domain; the port and host resets also reach core_clk as levels through bit_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo0.wr_gray_q", "u_rx_fifo1.wr_gray_q", "u_tx_fifo0.wr_gray_q", "u_tx_fifo1.wr_gray_q", "u_rx_fifo0.rd_gray_q", "u_rx_fifo1.rd_gray_q", "u_tx_fifo0.rd_gray_q", "u_tx_fifo1.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.req_level", "u_host_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the host handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx0_reset.release_q", "u_tx1_reset.release_q"]
reason = "the transmit domain's own reset release, seen in core_clk before port_tx accepts a frame"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo0.storage_q", "u_rx_fifo1.storage_q", "u_tx_fifo0.storage_q", "u_tx_fifo1.storage_q"]
reason = "FIFO words, read only at a read pointer that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.req_we", "u_host_port.req_addr", "u_host_port.req_wdata", "u_host_regs.rdata_q"]
reason = "request fields and read data, held while their handshake level is up and taken only after that level is synchronized"

# Own checks on the ECO's block, each planted with its bad case of tests/cases as for release 1.0

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/cut_scan_chain.py build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v build/cut_scan_chain.v 3 && mv build/cut_scan_chain.v build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v"
command = "make eco-check-scan"
says = "SCAN FAIL: 3 problems"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v", "build/eco/src/*"]

[[fault]]
name = "scan_stitch_wrong"
build = "cp tests/cases/scan_stitch_wrong.log build/scan_stitch_wrong.log && mv build/scan_stitch_wrong.log build/layout/logs/ihp-sg13g2/valance_irt/base/3_3_place_gp.log"
command = "make eco-check-scan"
says = "SCAN FAIL: 2 problems"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v", "build/eco/src/*"]

[[fault]]
name = "unreset_outputs"
build = "cp tests/cases/unreset_outputs.sv build/eco/src/rtl/unreset_outputs.sv && mv build/eco/src/rtl/unreset_outputs.sv build/eco/src/rtl/valance_irt.sv"
command = "make eco-check-reset-x"
says = "RESET X FAIL: unknown outputs in 128 of 128 core cycles"
needs = ["build/eco/src/*"]

[[fault]]
name = "bad_recovery"
build = "{ cat constraints/func.sdc; grep -v '^source' tests/cases/bad_recovery.sdc; } > constraints/bad_recovery.sdc && mv constraints/bad_recovery.sdc constraints/func.sdc"
command = "make eco-check-recovery-slow"
says = "RECOVERY REMOVAL FAIL func slow"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final_slow.spef", "build/eco/src/*"]

[[fault]]
name = "bad_clock_tree"
build = "make layout-bad-clock-tree BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.odb BAD_CASE_OUTPUT=build/bad_clock_tree.odb && mv build/bad_clock_tree.odb build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.odb"
command = "make eco-clock-report"
says = "skew reg_clk                 FAIL"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.spef"]

[[fault]]
name = "bad_routed_floorplan"
build = "make layout-bad-floorplan BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.def BAD_CASE_OUTPUT=build/bad_floorplan.def && mv build/bad_floorplan.def build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.def"
command = "make eco-check-floorplan"
says = "check_floorplan: 4 failed"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.def"]

[[fault]]
name = "inverted_host_irq"
build = "python3 tests/cases/invert_host_irq.py build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v build/invert_host_irq.v && mv build/invert_host_irq.v build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v"
command = "make eco-equiv"
says = "EQUIV ROUTED FAIL: no proof that the routed netlist equals the RTL (exit 1)"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.v", "build/eco/synth/*", "build/eco/synth/stages/*", "build/eco/src/*"]

[[fault]]
name = "pin_order_swapped"
build = "python3 tests/cases/bad_pin_order.py doc/pin_order.csv build/bad_pin_order.csv && mv build/bad_pin_order.csv doc/pin_order.csv"
command = "make eco-pin-order"
says = "PIN ORDER FAIL"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/rx_idle/6_final.def"]

[[fault]]
name = "clockstop_release_rtl"
build = "cp rtl/port_rx.sv build/eco/src/rtl/port_rx.sv"
command = "make eco-clockstop CLOCKSTOP_ONLY='^rx0_r0[124]'"
says = "CLOCKSTOP FAIL: 3 of 3 points"
needs = ["build/eco/src/*"]
