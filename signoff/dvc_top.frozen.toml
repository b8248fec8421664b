# ===========================================================================
# dvc_top.frozen.toml: what the release 1.3 patch holds
# ===========================================================================

[frozen]
start  = "build/release_1_2/src/build/dvc_top/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.3 is the routed top of release 1.2 with a functional fix in metal only. Spare cells already placed take the new logic, and only the nets whose pins change are routed again, on Metal2 and Metal3, with every other wire held (runs/release_1_3.rst)."
