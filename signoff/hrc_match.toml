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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
