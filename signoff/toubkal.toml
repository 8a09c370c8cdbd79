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

# RELEASE 1.3 MARGINS
[limits]
clock_slew_ps = 140           # 10 ps inside the specification's bar, for the reroute of a later metal change

[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.04
