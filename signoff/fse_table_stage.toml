include = "signoff/fse_table_stage.limits.toml"
design = "design.json"
# At 170,000 cells and a million filler cells each tool takes several times the stock time-out.
patience = 4

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final/fse_table_stage.def"
gds = "build/flow/final/fse_table_stage.gds"

# Hand-off views committed as generated files (make views-commit), each equal to the one that make views builds from
# the routed layout: the abstract, and the timing model of each corner (SS, TT, FF).
[[rebuilt]]
committed = "views/fse_table_stage.lef"
built = "build/flow/final/fse_table_stage.lef"

[[rebuilt]]
committed = "views/fse_table_stage_*.lib"
built = "build/flow/final/fse_table_stage_*.lib"

# Bump-like feed points: a 16 um pad every 43.2 um across and 50 um up for each rail, VSS offset from VDD by
# 10.8 um across and 25 um up; each pad joins every M9 strap of its net beneath it, with three points along each.
# Written by flow/power_sources.py from the final DEF (python3 flow/power_sources.py build/flow/final/fse_table_stage.def).
[power]
sources.VDD = [
  ["M9", 7.5, 24.0], ["M9", 7.5, 30.0], ["M9", 7.5, 36.0], ["M9", 18.3, 24.0], ["M9", 18.3, 30.0], ["M9", 18.3, 36.0],
  ["M9", 7.5, 74.0], ["M9", 7.5, 80.0], ["M9", 7.5, 86.0], ["M9", 18.3, 74.0], ["M9", 18.3, 80.0], ["M9", 18.3, 86.0],
  ["M9", 7.5, 124.0], ["M9", 7.5, 130.0], ["M9", 7.5, 136.0], ["M9", 18.3, 124.0], ["M9", 18.3, 130.0], ["M9", 18.3, 136.0],
  ["M9", 7.5, 174.0], ["M9", 7.5, 180.0], ["M9", 7.5, 186.0], ["M9", 18.3, 174.0], ["M9", 18.3, 180.0], ["M9", 18.3, 186.0],
  ["M9", 7.5, 224.0], ["M9", 7.5, 230.0], ["M9", 7.5, 236.0], ["M9", 18.3, 224.0], ["M9", 18.3, 230.0], ["M9", 18.3, 236.0],
  ["M9", 7.5, 274.0], ["M9", 7.5, 280.0], ["M9", 7.5, 286.0], ["M9", 18.3, 274.0], ["M9", 18.3, 280.0], ["M9", 18.3, 286.0],
  ["M9", 50.7, 24.0], ["M9", 50.7, 30.0], ["M9", 50.7, 36.0], ["M9", 61.5, 24.0], ["M9", 61.5, 30.0], ["M9", 61.5, 36.0],
  ["M9", 50.7, 74.0], ["M9", 50.7, 80.0], ["M9", 50.7, 86.0], ["M9", 61.5, 74.0], ["M9", 61.5, 80.0], ["M9", 61.5, 86.0],
  ["M9", 50.7, 124.0], ["M9", 50.7, 130.0], ["M9", 50.7, 136.0], ["M9", 61.5, 124.0], ["M9", 61.5, 130.0], ["M9", 61.5, 136.0],
  ["M9", 50.7, 174.0], ["M9", 50.7, 180.0], ["M9", 50.7, 186.0], ["M9", 61.5, 174.0], ["M9", 61.5, 180.0], ["M9", 61.5, 186.0],
  ["M9", 50.7, 224.0], ["M9", 50.7, 230.0], ["M9", 50.7, 236.0], ["M9", 61.5, 224.0], ["M9", 61.5, 230.0], ["M9", 61.5, 236.0],
  ["M9", 50.7, 274.0], ["M9", 50.7, 280.0], ["M9", 50.7, 286.0], ["M9", 61.5, 274.0], ["M9", 61.5, 280.0], ["M9", 61.5, 286.0],
  ["M9", 93.9, 24.0], ["M9", 93.9, 30.0], ["M9", 93.9, 36.0], ["M9", 104.7, 24.0], ["M9", 104.7, 30.0], ["M9", 104.7, 36.0],
  ["M9", 93.9, 74.0], ["M9", 93.9, 80.0], ["M9", 93.9, 86.0], ["M9", 104.7, 74.0], ["M9", 104.7, 80.0], ["M9", 104.7, 86.0],
  ["M9", 93.9, 124.0], ["M9", 93.9, 130.0], ["M9", 93.9, 136.0], ["M9", 104.7, 124.0], ["M9", 104.7, 130.0], ["M9", 104.7, 136.0],
  ["M9", 93.9, 174.0], ["M9", 93.9, 180.0], ["M9", 93.9, 186.0], ["M9", 104.7, 174.0], ["M9", 104.7, 180.0], ["M9", 104.7, 186.0],
  ["M9", 93.9, 224.0], ["M9", 93.9, 230.0], ["M9", 93.9, 236.0], ["M9", 104.7, 224.0], ["M9", 104.7, 230.0], ["M9", 104.7, 236.0],
  ["M9", 93.9, 274.0], ["M9", 93.9, 280.0], ["M9", 93.9, 286.0], ["M9", 104.7, 274.0], ["M9", 104.7, 280.0], ["M9", 104.7, 286.0],
  ["M9", 137.1, 24.0], ["M9", 137.1, 30.0], ["M9", 137.1, 36.0], ["M9", 147.9, 24.0], ["M9", 147.9, 30.0], ["M9", 147.9, 36.0],
  ["M9", 137.1, 74.0], ["M9", 137.1, 80.0], ["M9", 137.1, 86.0], ["M9", 147.9, 74.0], ["M9", 147.9, 80.0], ["M9", 147.9, 86.0],
  ["M9", 137.1, 124.0], ["M9", 137.1, 130.0], ["M9", 137.1, 136.0], ["M9", 147.9, 124.0], ["M9", 147.9, 130.0], ["M9", 147.9, 136.0],
  ["M9", 137.1, 174.0], ["M9", 137.1, 180.0], ["M9", 137.1, 186.0], ["M9", 147.9, 174.0], ["M9", 147.9, 180.0], ["M9", 147.9, 186.0],
  ["M9", 137.1, 224.0], ["M9", 137.1, 230.0], ["M9", 137.1, 236.0], ["M9", 147.9, 224.0], ["M9", 147.9, 230.0], ["M9", 147.9, 236.0],
  ["M9", 137.1, 274.0], ["M9", 137.1, 280.0], ["M9", 137.1, 286.0], ["M9", 147.9, 274.0], ["M9", 147.9, 280.0], ["M9", 147.9, 286.0],
  ["M9", 180.3, 24.0], ["M9", 180.3, 30.0], ["M9", 180.3, 36.0], ["M9", 191.1, 24.0], ["M9", 191.1, 30.0], ["M9", 191.1, 36.0],
  ["M9", 180.3, 74.0], ["M9", 180.3, 80.0], ["M9", 180.3, 86.0], ["M9", 191.1, 74.0], ["M9", 191.1, 80.0], ["M9", 191.1, 86.0],
  ["M9", 180.3, 124.0], ["M9", 180.3, 130.0], ["M9", 180.3, 136.0], ["M9", 191.1, 124.0], ["M9", 191.1, 130.0], ["M9", 191.1, 136.0],
  ["M9", 180.3, 174.0], ["M9", 180.3, 180.0], ["M9", 180.3, 186.0], ["M9", 191.1, 174.0], ["M9", 191.1, 180.0], ["M9", 191.1, 186.0],
  ["M9", 180.3, 224.0], ["M9", 180.3, 230.0], ["M9", 180.3, 236.0], ["M9", 191.1, 224.0], ["M9", 191.1, 230.0], ["M9", 191.1, 236.0],
  ["M9", 180.3, 274.0], ["M9", 180.3, 280.0], ["M9", 180.3, 286.0], ["M9", 191.1, 274.0], ["M9", 191.1, 280.0], ["M9", 191.1, 286.0],
]
sources.VSS = [
  ["M9", 23.7, 49.0], ["M9", 23.7, 55.0], ["M9", 23.7, 61.0], ["M9", 23.7, 99.0], ["M9", 23.7, 105.0], ["M9", 23.7, 111.0],
  ["M9", 23.7, 149.0], ["M9", 23.7, 155.0], ["M9", 23.7, 161.0], ["M9", 23.7, 199.0], ["M9", 23.7, 205.0], ["M9", 23.7, 211.0],
  ["M9", 23.7, 249.0], ["M9", 23.7, 255.0], ["M9", 23.7, 261.0], ["M9", 66.9, 49.0], ["M9", 66.9, 55.0], ["M9", 66.9, 61.0],
  ["M9", 66.9, 99.0], ["M9", 66.9, 105.0], ["M9", 66.9, 111.0], ["M9", 66.9, 149.0], ["M9", 66.9, 155.0], ["M9", 66.9, 161.0],
  ["M9", 66.9, 199.0], ["M9", 66.9, 205.0], ["M9", 66.9, 211.0], ["M9", 66.9, 249.0], ["M9", 66.9, 255.0], ["M9", 66.9, 261.0],
  ["M9", 110.1, 49.0], ["M9", 110.1, 55.0], ["M9", 110.1, 61.0], ["M9", 110.1, 99.0], ["M9", 110.1, 105.0], ["M9", 110.1, 111.0],
  ["M9", 110.1, 149.0], ["M9", 110.1, 155.0], ["M9", 110.1, 161.0], ["M9", 110.1, 199.0], ["M9", 110.1, 205.0], ["M9", 110.1, 211.0],
  ["M9", 110.1, 249.0], ["M9", 110.1, 255.0], ["M9", 110.1, 261.0], ["M9", 153.3, 49.0], ["M9", 153.3, 55.0], ["M9", 153.3, 61.0],
  ["M9", 153.3, 99.0], ["M9", 153.3, 105.0], ["M9", 153.3, 111.0], ["M9", 153.3, 149.0], ["M9", 153.3, 155.0], ["M9", 153.3, 161.0],
  ["M9", 153.3, 199.0], ["M9", 153.3, 205.0], ["M9", 153.3, 211.0], ["M9", 153.3, 249.0], ["M9", 153.3, 255.0], ["M9", 153.3, 261.0],
]

# Both grades read one set of constraints; GRADE picks the period, the port budgets and the crossing bound
# (constraints/grade.tcl). This configuration signs off the 800 MHz grade on the layout closed at 1066.7 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "800" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement; the RTL ties the scan outputs low"

# In functional mode the scan ports stay wired to the first and last flops of each chain, so they are timed with the
# budget of the sequence link, whose edge they share; the locked limits give their shift-mode budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset port enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "the ring reset port enters its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_cfg_core.u_ring_pin_sync.stage1"]
reason = "the ring reset port also enters a two-flop synchronizer on core_clk, so that the core takes no configuration word until the pin has been high for three core_clk cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.ack", "u_cfg_core.seen", "u_cnt_core.request", "u_ring.u_config_ring.request", "u_ring.u_counter_ring.ack"]
reason = "request and acknowledge levels of the four-phase configuration and counter handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_ring.offer"]
to = ["u_cfg_core.received"]
reason = "the ring loads the configuration word at the edge that raises its request and holds it until the acknowledge returns; the core takes it into received two or more of its edges after the request is seen, through the request synchronizer, and applies it between blocks"

[[crossing]]
scheme = "qualified"
from = ["u_cnt_core.snapshot"]
to = ["u_ring.u_counter_ring.copy"]
reason = "the core loads the counter snapshot at the edge that raises its request and holds it until the acknowledge returns; the ring copies it two or more of its edges after the request is seen, through the request synchronizer"

[[crossing]]
scheme = "static"
from = ["engine_id"]
to = ["u_ring.hit", "u_ring.ring_out_data"]
reason = "engine_id is tied at the controller top and never changes while a clock runs"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a static port of the interface that the controller's test control drives; every flop has a synchronous reset and the clock gates take their test enable from scan_en, so no logic reads it"
