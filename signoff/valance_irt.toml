# Valance-IRT sign-off configuration: the implementation's part
include = "signoff/valance_irt.limits.toml"
design = "design.json"
patience = 3

[vars]
synth = "build/synth"
layout = "build/layout/results/ihp-sg13g2/valance_irt/eco"

[files]
synth = "$synth/valance_irt.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The kit's extra rule decks run flat on one core each. On this 5.5 mm2 die two of them ran
# for over two and a half hours (R07), so the whole run leaves them out, as a release does
# over 10,000 cells, and the main deck runs in full.
[decks]
extra_rules = false

# Release 1.2's power goal, at the typical corner on the workload's activity (the specification's
# section Power). The routed trial with every candidate gated drew 57.7 mW.
[[goal]]
figure = "power_mw"
max = 60

# Release 1.3's outline, derived from the routed cell area of its area recovery (the specification's
# section Outline): a core of 2,677.92 x 1,912.68 um in a die of 2,703.36 x 1,935.36 um
[[goal]]
figure = "die_area_um2"
max = 5232100

# The top feeds every TopMetal1 stripe at both ends (integration notes, section Power), so the
# grid is fed there and not along the whole pin: the stripes' own drop then counts. The points sit
# 0.9 um inside each end of the 27 VSS stripes at x = 40.56 + k x 100.8 um and the 26 VDD stripes at
# x = 90.96 + k x 100.8 um, which run from y = 11.12 to 1,924.24 um on release 1.3's outline.
[power]
sources.VSS = [
  ["TopMetal1", 40.56, 12.0], ["TopMetal1", 40.56, 1923.0], ["TopMetal1", 141.36, 12.0], ["TopMetal1", 141.36, 1923.0],
  ["TopMetal1", 242.16, 12.0], ["TopMetal1", 242.16, 1923.0], ["TopMetal1", 342.96, 12.0], ["TopMetal1", 342.96, 1923.0],
  ["TopMetal1", 443.76, 12.0], ["TopMetal1", 443.76, 1923.0], ["TopMetal1", 544.56, 12.0], ["TopMetal1", 544.56, 1923.0],
  ["TopMetal1", 645.36, 12.0], ["TopMetal1", 645.36, 1923.0], ["TopMetal1", 746.16, 12.0], ["TopMetal1", 746.16, 1923.0],
  ["TopMetal1", 846.96, 12.0], ["TopMetal1", 846.96, 1923.0], ["TopMetal1", 947.76, 12.0], ["TopMetal1", 947.76, 1923.0],
  ["TopMetal1", 1048.56, 12.0], ["TopMetal1", 1048.56, 1923.0], ["TopMetal1", 1149.36, 12.0], ["TopMetal1", 1149.36, 1923.0],
  ["TopMetal1", 1250.16, 12.0], ["TopMetal1", 1250.16, 1923.0], ["TopMetal1", 1350.96, 12.0], ["TopMetal1", 1350.96, 1923.0],
  ["TopMetal1", 1451.76, 12.0], ["TopMetal1", 1451.76, 1923.0], ["TopMetal1", 1552.56, 12.0], ["TopMetal1", 1552.56, 1923.0],
  ["TopMetal1", 1653.36, 12.0], ["TopMetal1", 1653.36, 1923.0], ["TopMetal1", 1754.16, 12.0], ["TopMetal1", 1754.16, 1923.0],
  ["TopMetal1", 1854.96, 12.0], ["TopMetal1", 1854.96, 1923.0], ["TopMetal1", 1955.76, 12.0], ["TopMetal1", 1955.76, 1923.0],
  ["TopMetal1", 2056.56, 12.0], ["TopMetal1", 2056.56, 1923.0], ["TopMetal1", 2157.36, 12.0], ["TopMetal1", 2157.36, 1923.0],
  ["TopMetal1", 2258.16, 12.0], ["TopMetal1", 2258.16, 1923.0], ["TopMetal1", 2358.96, 12.0], ["TopMetal1", 2358.96, 1923.0],
  ["TopMetal1", 2459.76, 12.0], ["TopMetal1", 2459.76, 1923.0], ["TopMetal1", 2560.56, 12.0], ["TopMetal1", 2560.56, 1923.0],
  ["TopMetal1", 2661.36, 12.0], ["TopMetal1", 2661.36, 1923.0],
]
sources.VDD = [
  ["TopMetal1", 90.96, 12.0], ["TopMetal1", 90.96, 1923.0], ["TopMetal1", 191.76, 12.0], ["TopMetal1", 191.76, 1923.0],
  ["TopMetal1", 292.56, 12.0], ["TopMetal1", 292.56, 1923.0], ["TopMetal1", 393.36, 12.0], ["TopMetal1", 393.36, 1923.0],
  ["TopMetal1", 494.16, 12.0], ["TopMetal1", 494.16, 1923.0], ["TopMetal1", 594.96, 12.0], ["TopMetal1", 594.96, 1923.0],
  ["TopMetal1", 695.76, 12.0], ["TopMetal1", 695.76, 1923.0], ["TopMetal1", 796.56, 12.0], ["TopMetal1", 796.56, 1923.0],
  ["TopMetal1", 897.36, 12.0], ["TopMetal1", 897.36, 1923.0], ["TopMetal1", 998.16, 12.0], ["TopMetal1", 998.16, 1923.0],
  ["TopMetal1", 1098.96, 12.0], ["TopMetal1", 1098.96, 1923.0], ["TopMetal1", 1199.76, 12.0], ["TopMetal1", 1199.76, 1923.0],
  ["TopMetal1", 1300.56, 12.0], ["TopMetal1", 1300.56, 1923.0], ["TopMetal1", 1401.36, 12.0], ["TopMetal1", 1401.36, 1923.0],
  ["TopMetal1", 1502.16, 12.0], ["TopMetal1", 1502.16, 1923.0], ["TopMetal1", 1602.96, 12.0], ["TopMetal1", 1602.96, 1923.0],
  ["TopMetal1", 1703.76, 12.0], ["TopMetal1", 1703.76, 1923.0], ["TopMetal1", 1804.56, 12.0], ["TopMetal1", 1804.56, 1923.0],
  ["TopMetal1", 1905.36, 12.0], ["TopMetal1", 1905.36, 1923.0], ["TopMetal1", 2006.16, 12.0], ["TopMetal1", 2006.16, 1923.0],
  ["TopMetal1", 2106.96, 12.0], ["TopMetal1", 2106.96, 1923.0], ["TopMetal1", 2207.76, 12.0], ["TopMetal1", 2207.76, 1923.0],
  ["TopMetal1", 2308.56, 12.0], ["TopMetal1", 2308.56, 1923.0], ["TopMetal1", 2409.36, 12.0], ["TopMetal1", 2409.36, 1923.0],
  ["TopMetal1", 2510.16, 12.0], ["TopMetal1", 2510.16, 1923.0], ["TopMetal1", 2610.96, 12.0], ["TopMetal1", 2610.96, 1923.0],
]

# The block's share of the 32 mV drop limit (the specification's section Static IR drop)
[[goal]]
figure = "ir_drop_mv"
max = 16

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
name = "scan_spare_flop_in_chain"
build = "python3 tests/cases/spare_flop_in_chain.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v build/spare_flop_in_chain.v 4 spare_05_03_flop && mv build/spare_flop_in_chain.v build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v"
command = "make check-scan"
says = "FAIL chain 4: spare flop spare_05_03_flop cannot shift, CLK, RESET_B, SCE still on its group's tie net spare_05_03_lo_a"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.v"]

[[fault]]
name = "host_fields_on_reg_reset"
build = "patch -s -p1 < tests/cases/host_fields_on_reg_reset.patch"
command = "make check-host-reset"
says = "HOST RESET FAIL: 4 problems in 32 points"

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
name = "recovery_used_spare_flop"
build = "make layout-bad-used-spare BAD_CASE_INPUT=build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb BAD_CASE_OUTPUT=build/used_spare_flop.odb && mv build/used_spare_flop.odb build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb"
command = "make check-recovery-slow"
says = "FAIL spare_08_04_flop/RESET_B (none) has no recovery or removal check"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final_slow.spef"]

[[fault]]
name = "sram_hold_short"
build = "{ cat constraints/func.sdc; grep -v '^source' tests/cases/bad_pin_slack.sdc; } > constraints/bad_pin_slack.sdc && mv constraints/bad_pin_slack.sdc constraints/func.sdc"
command = "make pin-slack"
says = "PIN SLACK FAIL func slow"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final_slow.spef", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final_fast.spef"]

[[fault]]
name = "east_hold_short"
build = "{ cat constraints/func.sdc; grep -v '^source' tests/cases/bad_east_hold.sdc; } > constraints/bad_east_hold.sdc && mv constraints/bad_east_hold.sdc constraints/func.sdc"
command = "make east-budget"
says = "EAST BUDGET FAIL fast"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.odb", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final_slow.spef", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final_fast.spef", "build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.spef"]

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
name = "spare_group_missing"
build = "python3 tests/cases/remove_spare_group.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def build/remove_spare_group.def spare_07_05 && mv build/remove_spare_group.def build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"
command = "make -o route check-routed-floorplan"
says = "spare-distance FAIL"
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
name = "pin_sequence_swapped"
build = "python3 tests/cases/bad_pin_order.py doc/pin_order.csv build/bad_pin_order.csv && mv build/bad_pin_order.csv doc/pin_order.csv"
command = "make pin-sequence"
says = "PIN SEQUENCE FAIL"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"]

[[fault]]
name = "cell_growth_unclassed"
build = "python3 tests/cases/add_spare_buffer.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def build/add_spare_buffer.def && mv build/add_spare_buffer.def build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"
command = "make cell-growth"
says = "CELL GROWTH FAIL: 1 added cells have no class"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def", "build/synth/valance_irt.v", "build/layout/logs/ihp-sg13g2/valance_irt/base/*"]

[[fault]]
name = "cell_growth_spare_on_rail"
build = "python3 tests/cases/spare_input_on_rail.py build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def build/spare_input_on_rail.def && mv build/spare_input_on_rail.def build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def"
command = "make cell-growth"
says = "CELL GROWTH FAIL: 2 spare inputs on a rail"
needs = ["build/layout/results/ihp-sg13g2/valance_irt/eco/6_final.def", "build/synth/valance_irt.v", "build/layout/logs/ihp-sg13g2/valance_irt/base/*"]

[[fault]]
name = "arbiter_turn_stuck"
build = "cp tests/cases/prov_arbiter_turn_stuck.sv rtl/prov_arbiter_stuck.sv && mv rtl/prov_arbiter_stuck.sv rtl/prov_arbiter.sv"
command = "make check-arbiter"
says = "ARBITER FAIL: run search"

# Sign-off applies the patch to its copy of rtl/ itself, since a command that names the patch would
# also fail on the clean copy that the check runs first.
[[fault]]
name = "clockstop_rx_without_idle_rule"
patch = "tests/cases/rx_without_idle_rule.patch"
command = "make clockstop CLOCKSTOP_ONLY='^rx0_r0[124]'"
says = "CLOCKSTOP FAIL: 3 of 3 points"
