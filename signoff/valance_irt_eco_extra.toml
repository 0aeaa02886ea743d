# Valance-IRT release 1.5 with the kit's extra DRC decks (run with --only drc)
include = "signoff/valance_irt.limits.toml"
name = "valance_irt-eco-extra"
design = "eco/design.json"
patience = 20

[vars]
synth = "build/eco/synth"
layout = "build/layout/results/ihp-sg13g2/valance_irt/send_enable"

[files]
synth = "$synth/valance_irt.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The kit's DRC decks with the extra rules, for one run to completion on the ECO block's GDS.
# It differs from the ECO configuration only in [decks], patience and what it leaves out, because
# two extra decks ran for about two hours flat on one core each (R26).
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Own checks, each planted with its bad case of tests/cases. A bad file is written beside the good
# one and moved over it, so that a linked file of the build is replaced rather than written through.
# The layout checks run with -o on their layout target, which keeps make from rebuilding the copy.

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/cases/cut_scan_chain.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v build/cut_scan_chain.v 3 && mv build/cut_scan_chain.v build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v"
command = "make check-scan"
says = "SCAN FAIL: 3 problems"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v"]

[[fault]]
name = "scan_stitch_wrong"
build = "python3 tests/cases/wrong_stitch.py build/layout/logs/ihp-sg13g2/valance_irt/base/3_3_place_gp.log build/wrong_stitch.log && mv build/wrong_stitch.log build/layout/logs/ihp-sg13g2/valance_irt/base/3_3_place_gp.log"
command = "make check-scan"
says = "SCAN FAIL: 2 problems"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v"]

[[fault]]
name = "unreset_outputs"
build = "cp tests/cases/unreset_outputs.sv rtl/unreset_outputs.sv && mv rtl/unreset_outputs.sv rtl/valance_irt.sv"
command = "make check-reset-x"
says = "RESET X FAIL: unknown outputs in 128 of 128 core cycles"

[[fault]]
name = "bad_recovery"
build = "{ cat constraints/func.sdc; grep -v '^source' tests/cases/bad_recovery.sdc; } > constraints/bad_recovery.sdc && mv constraints/bad_recovery.sdc constraints/func.sdc"
command = "make check-recovery-slow"
says = "RECOVERY REMOVAL FAIL func slow"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final_slow.spef"]

[[fault]]
name = "bad_clock_tree"
build = "make layout-bad-clock-tree BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb BAD_CASE_OUTPUT=build/bad_clock_tree.odb && mv build/bad_clock_tree.odb build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb"
command = "make -o route clock-report"
says = "skew reg_clk                 FAIL"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.spef"]

[[fault]]
name = "gate_net_overloaded"
build = "make layout-bad-gate-net BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb BAD_CASE_OUTPUT=build/bad_gate_net.odb && mv build/bad_gate_net.odb build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb"
command = "make -o route gate-slew"
says = "GATE SLEW FAIL"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.spef"]

[[fault]]
name = "bad_floorplan"
build = "make layout-bad-floorplan BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/base/3_place.def BAD_CASE_OUTPUT=build/bad_floorplan.def && mv build/bad_floorplan.def build/layout/results/ihp-sg13g2/valance_irt/base/3_place.def"
command = "make -o place check-floorplan"
says = "check_floorplan: 4 failed"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/base/3_place.def"]

[[fault]]
name = "bad_routed_floorplan"
build = "make layout-bad-floorplan BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def BAD_CASE_OUTPUT=build/bad_floorplan.def && mv build/bad_floorplan.def build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"
command = "make -o route check-routed-floorplan"
says = "check_floorplan: 4 failed"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"]

[[fault]]
name = "inverted_host_irq"
build = "python3 tests/cases/invert_host_irq.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v build/invert_host_irq.v && mv build/invert_host_irq.v build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v"
command = "make -o build/synth/valance_irt.v equiv-routed"
says = "EQUIV ROUTED FAIL: no proof that the routed netlist equals the RTL (exit 1)"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v", "build/synth/hints/*"]

[[fault]]
name = "pin_order_swapped"
build = "python3 tests/cases/bad_pin_order.py doc/pin_order.csv build/bad_pin_order.csv && mv build/bad_pin_order.csv doc/pin_order.csv"
command = "make pin-order"
says = "PIN ORDER FAIL"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"]

[[fault]]
name = "cell_growth_unclassed"
build = "python3 tests/cases/add_spare_buffer.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def build/add_spare_buffer.def && mv build/add_spare_buffer.def build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"
command = "make cell-growth"
says = "CELL GROWTH FAIL: 1 added cells have no class"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def", "build/synth/valance_irt.v", "build/layout/logs/ihp-sg13g2/valance_irt/base/*"]

[[fault]]
name = "arbiter_turn_stuck"
build = "cp tests/cases/prov_arbiter_turn_stuck.sv rtl/prov_arbiter_stuck.sv && mv rtl/prov_arbiter_stuck.sv rtl/prov_arbiter.sv"
command = "make check-arbiter"
says = "ARBITER FAIL: run search"
