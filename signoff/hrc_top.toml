# Top level with the four matcher partitions as hardened blocks
include = "signoff/hrc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hrc_top/synth/hrc_top.v"
def = "build/hrc_top/final/hrc_top.def"
gds = "build/hrc_top/final/hrc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hrc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrc_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "hrc_match"
lef = "build/hrc_match/views/hrc_match.lef"
gds = "build/hrc_match/final/hrc_match.gds"
lib = { slow = "build/hrc_match/views/hrc_match_SS.lib", typical = "build/hrc_match/views/hrc_match_TT.lib", fast = "build/hrc_match/views/hrc_match_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
