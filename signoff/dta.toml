include = ["signoff/dta.limits.toml", "signoff/dta.common.toml", "signoff/dta.grade1100.toml"]
design = "designs/dta.json"

[files]
synth = "build/dta/synth.v"
def = "build/dta/final.def"
gds = "build/dta/final.gds"
