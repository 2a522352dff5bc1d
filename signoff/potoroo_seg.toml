include = "signoff/potoroo_seg.limits.toml"
design = "design.json"
patience = 4

# the database that layout checks read; an earlier stage can be judged with -D stage=4_cts
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/potoroo_seg/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/potoroo_seg/base/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/potoroo_seg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/potoroo_seg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/potoroo_seg.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Ports that the specification gives no budget. The tester drives the chains with half a
# pixel period each way, and the board drives clocks, resets and test inputs like the data.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.237]
output_ns = [0.0, 4.237]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.237]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# In scan shift the data ports keep their functional budgets
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers pass the reset ports straight to the registers, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the reset synchroniser of its own clock; neither resets a flop of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level", "u_register_bridge.acknowledge_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.reset_pending", "u_register_bridge.u_reset_pending_sync.q"]
reason = "pixel-domain reset flag of the register bridge, and the register side's synchronised copy of it, which goes straight back to the pixel side through a second synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.access_write", "u_register_bridge.access_addr", "u_register_bridge.access_wdata"]
reason = "payload loaded only when a request is taken and held until it is acknowledged; the pixel side uses it only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.read_data"]
reason = "read data held from the access until the next access, which needs a new request; the register side loads it only when the synchronised acknowledge completes the transfer"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held constant in each mode: low in functional use, high through scan shift"

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after global placement"

# The pixel output pin order handed to the compression engine's owner, against the one make views writes
[[rebuilt]]
committed = "doc/pixel_output_pins.txt"
built = "build/views/pixel_output_pins.txt"

# Mutants that passed the bench until it got a check for them, three drawn by the mutants check
# and one found outside it. Each must fail the bench again.
[[fault]]
name = "score-bit"
patch = "tests/cases/fault_score_bit.patch"
fails = "bench"

[[fault]]
name = "label-map-test-mode"
patch = "tests/cases/fault_label_map_test_mode.patch"
fails = "bench"

[[fault]]
name = "line-bank-test-mode"
patch = "tests/cases/fault_line_bank_test_mode.patch"
fails = "bench"

[[fault]]
name = "register-rdata-hold"
patch = "tests/cases/fault_register_rdata_hold.patch"
fails = "bench"
