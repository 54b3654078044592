include = ["signoff/dedup_port.limits.toml", "signoff/dedup_port.shared.toml"]
design = "designs/dedup_port_eco.json"

# Equivalence is judged against release 1.0's synthesized netlist with the same patch, which make proves equal
# to the synthesis of the patched RTL; the checker leaves five CRC registers undecided against that synthesis
[files]
synth = "build/eco/synth-patched/dedup_port.v"
def = "build/eco/flow/dedup_port/routed/dedup_port.def"
gds = "build/eco/flow/dedup_port/routed/dedup_port.gds"

# Release 1.0's routed partition, of which the ECO keeps every cell's place
[frozen]
start = "build/flow/dedup_port/routed/dedup_port.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO on release 1.0's routed partition, which removes only the old mask logic of the 36 changed beat_data bits, each cell left without a load once the bit takes its new logic"
# The cells that the patch removes (build/eco/work/eco_summary.json), with the bit whose old logic each was
except = [
  "u_mask._0754_",  # AO32x1, cone of beat_data[112]
  "u_mask._0756_",  # AO32x1, cone of beat_data[113]
  "u_mask._0758_",  # AO32x1, cone of beat_data[114]
  "u_mask._0760_",  # AO32x1, cone of beat_data[115]
  "u_mask._0770_",  # AO32x1, cone of beat_data[120]
  "u_mask._0772_",  # AO32x1, cone of beat_data[121]
  "u_mask._0774_",  # AO32x1, cone of beat_data[122]
  "u_mask._0776_",  # AO32x1, cone of beat_data[123]
  "u_mask._0778_",  # AO32x1, cone of beat_data[124]
  "u_mask._0780_",  # AO32x1, cone of beat_data[125]
  "u_mask._0782_",  # AO32x1, cone of beat_data[126]
  "u_mask._0784_",  # AO32x1, cone of beat_data[127]
  "u_mask._0810_",  # AO32x1, cone of beat_data[144]
  "u_mask._0812_",  # AO21x1, cone of beat_data[145]
  "u_mask._0814_",  # AO21x1, cone of beat_data[146]
  "u_mask._0816_",  # AO32x1, cone of beat_data[147]
  "u_mask._0826_",  # AO21x1, cone of beat_data[152]
  "u_mask._0828_",  # AO32x1, cone of beat_data[153]
  "u_mask._0830_",  # AO32x1, cone of beat_data[154]
  "u_mask._0832_",  # AO32x1, cone of beat_data[155]
  "u_mask._0834_",  # AO21x1, cone of beat_data[156]
  "u_mask._0836_",  # AO21x1, cone of beat_data[157]
  "u_mask._0838_",  # AO32x1, cone of beat_data[158]
  "u_mask._0840_",  # AO32x1, cone of beat_data[159]
  "u_mask._0893_",  # AO32x1, cone of beat_data[176]
  "u_mask._0894_",  # AO32x1, cone of beat_data[177]
  "u_mask._0895_",  # AO32x1, cone of beat_data[178]
  "u_mask._0896_",  # AO32x1, cone of beat_data[179]
  "u_mask._0901_",  # AO32x1, cone of beat_data[184]
  "u_mask._0902_",  # AO32x1, cone of beat_data[185]
  "u_mask._0903_",  # AO32x1, cone of beat_data[186]
  "u_mask._0904_",  # AO32x1, cone of beat_data[187]
  "u_mask._0905_",  # AO32x1, cone of beat_data[188]
  "u_mask._0906_",  # AO32x1, cone of beat_data[189]
  "u_mask._0907_",  # AO32x1, cone of beat_data[190]
  "u_mask._0908_",  # AO32x1, cone of beat_data[191]
  "u_mask._0809_",  # AO32x1, cone of beat_data[144]
  "u_mask._0811_",  # AO33x2, cone of beat_data[145]
  "u_mask._0813_",  # AO33x2, cone of beat_data[146]
  "u_mask._0815_",  # AO32x1, cone of beat_data[147]
  "u_mask._0825_",  # AO33x2, cone of beat_data[152]
  "u_mask._0833_",  # AO33x2, cone of beat_data[156]
  "u_mask._0835_",  # AO33x2, cone of beat_data[157]
  "u_mask._0837_",  # AO32x1, cone of beat_data[158]
  "u_mask._0839_",  # AO32x1, cone of beat_data[159]
]

# Targets of the ECO, from the patch and its repair before routing: 60 gates of the patched synthesis and 2
# buffers that split the 40 new loads of one release 1.0 inverter, 45 dead cells, and the 224 nets whose wiring
# the patch and the buffers change or remove. The router also reroutes neighbours near its violations, 6 to 32
# in the stage's runs, so the nets allow 36 more; a first bound of 245 missed with 254.
[[goal]]
figure = "cells_added"
max = 62

[[goal]]
figure = "cells_removed"
max = 45

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 260
