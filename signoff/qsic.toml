include = ["signoff/qsic.limits.toml", "signoff/qsic_top.toml"]
design = "design.json"

# Where the group's flow leaves its final views. An early run of the top can
# point this at the views of a placed group with -D group_views=FOLDER.
[vars]
group_views = "build/qsic_lane_group/final"

[files]
synth = "build/qsic/synth.v"
def = "build/qsic/final.def"
gds = "build/qsic/final.gds"
