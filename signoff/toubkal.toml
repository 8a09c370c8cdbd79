include = ["signoff/toubkal.limits.toml", "signoff/toubkal_project.toml"]
design = "$design"

# The build folder and the design description can be named on the command line (-D build=... -D design=...)
[vars]
build = "build"
design = "design.json"

[files]
synth = "$build/toubkal/1_synth.v"
odb = "$build/toubkal/7_final.odb"
gds = "$build/toubkal/7_final.gds"
