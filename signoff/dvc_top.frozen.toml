# ===========================================================================
# dvc_top.frozen.toml: what the release 1.3 patch holds
# ===========================================================================

[frozen]
start  = "build/release_1_2/src/build/dvc_top/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.3 is the routed top of release 1.2 with a functional fix in metal only. Spare cells already placed take the new logic. Only the 29 nets whose pins change get new wiring, on Metal2 and Metal3, and the 12 of them that had wiring above Metal3 keep it, so every mask but Via1, Metal2, Via2 and Metal3 is held (runs/release_1_3.rst)."
# 18 of the changed nets land Via1 cuts on other places of the cells'
# Metal1 pins, or lose a landing on a pin that left them, which counts as a
# Metal1 change here. Each landing lies inside its pin, so the Metal1 mask
# itself stays the same (build/handoff/dvc_top/dvc_top_masks.txt).
except = [
  "_00010_",
  "_06014_",
  "_06037_",
  "id_revision_bit0",
  "id_revision_bit1",
  "net3018",
  "net7933",
  "spare_00_tiehi_1_net",
  "spare_00_tielo_1_net",
  "spare_00_tielo_2_net",
  "spare_03_tiehi_1_net",
  "spare_03_tielo_1_net",
  "timeout_value0",
  "timeout_value1",
  "timeout_value2",
  "timeout_write0_n",
  "timeout_write1_n",
  "timeout_write3_n",
]
