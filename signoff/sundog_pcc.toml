include = "signoff/sundog_pcc.limits.toml"
design = "design.json"

# The flow variant whose results are judged: by default the hand-off database, the release chain's
# final variant; make signoff with FLOW_VARIANT given, and make early, pass their own.
[vars]
variant = "release_fix"

[files]
synth = "build/flow/results/asap7/sundog_pcc/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/sundog_pcc/$variant/6_final.odb"
gds = "build/flow/results/asap7/sundog_pcc/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after floorplan; functional mode holds scan_en and test_mode low"

# PORTS OUTSIDE THE STREAM BUDGETS
# The tester drives and loads every port in shift mode with 30% of the scan_clk period on each side.
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clu_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Clocks, resets and test controls come from the chip's own buffers.
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "dsp_rst_n"]
reason = "in scan modes test_mode bypasses the reset synchronisers, and the tester holds both resets released while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "core reset, asserted at once and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dsp_rst_n"]
to = ["u_dsp_reset_sync.sync_stage1", "u_dsp_reset_sync.sync_stage2"]
reason = "stream reset, asserted at once and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.sync_stage2"]
reason = "the core reset closes the stream ports through a two-stage synchroniser in the stream link"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_core.core_flush", "u_link_core.core_hold", "u_link_dsp.state[1]"]
reason = "single-bit levels of the link handshake, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_det_fifo.write_gray", "u_det_fifo.read_gray", "u_clu_fifo.write_gray", "u_clu_fifo.read_gray"]
gated_by = ["u_link_core.core_flush", "u_link_dsp.state[0]"]
reason = "Gray-coded FIFO pointers, one bit changing at a time; each side's flush clears its synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_det_fifo.g_row[*].row_data", "u_clu_fifo.g_row[*].row_data"]
reason = "FIFO words, read only from rows that the synchronised write pointer has passed"

# HAND-OFF VIEWS
# Committed from make views on rel10_fix at cb7100d (runs/release10.rst); make release writes them
# before its recorded run.
[[rebuilt]]
committed = "views/sundog_pcc.lef"
built = "build/views/$variant/sundog_pcc.lef"

[[rebuilt]]
committed = "views/sundog_pcc_SS.lib"
built = "build/views/$variant/sundog_pcc_SS.lib"

[[rebuilt]]
committed = "views/sundog_pcc_FF.lib"
built = "build/views/$variant/sundog_pcc_FF.lib"
