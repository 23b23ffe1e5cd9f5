# The pictures are committed under doc/images, since readers see no build folder.
BUILD ?= build
IMAGES := doc/images
PICTURE := openroad -python -no_splash -exit scripts/layout_picture.py
# sign-off's ir check runs at SS, 0.63 V
IR_SUPPLY := 0.63
IR_LIMIT_djt_tile := 1
IR_LIMIT_murex_djt := 2
# The tile is drawn in bins of 1 um, the top in bins of 2 um.
IR_BIN_djt_tile := 1
IR_BIN_murex_djt := 2

.PHONY: pictures layout-pictures ir-maps

pictures: layout-pictures ir-maps

layout-pictures:
	$(PICTURE) --odb $(BUILD)/djt_tile/eco.odb --out $(IMAGES)/djt_tile_final.png
	$(PICTURE) --odb $(BUILD)/murex_djt/eco.odb --out $(IMAGES)/murex_djt_final.png

# one map for each rail of each level
ir-maps:
	$(foreach level,djt_tile murex_djt,$(foreach rail,VDD VSS,\
		python3 scripts/ir_map.py --voltages $(BUILD)/signoff/$(level)/ir/$(rail).voltage.csv --rail $(rail) \
		--supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_$(level)) --bin-um $(IR_BIN_$(level)) --out $(IMAGES)/$(level)_ir_$(rail).png &&)) true
