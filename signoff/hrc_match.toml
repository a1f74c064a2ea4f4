# Matcher partition, hardened once and placed four times at the top
include = "signoff/hrc_match.limits.toml"
design = "designs/hrc_match.json"
patience = 3

[files]
synth = "build/hrc_match/synth/hrc_match.v"
def = "build/hrc_match/final/hrc_match.def"
gds = "build/hrc_match/final/hrc_match.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrc_match.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrc_match.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# The bench is the top's, whose frame banks need their model here too
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Partition pins: 60% of the period on each side of the boundary in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5712]
output_ns = [0.0, 0.5712]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The specification counts 3 mW per template macro. Liberty gives 0.13 to 1.38 mW a macro on the
# workload, so each instance gets the rest on top: the least active one then reaches 3 mW.
[power]
macro_mw.fakeram_256x128 = 2.9
