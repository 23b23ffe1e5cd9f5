# Pictures for the documents, drawn from the built databases and the sign-off runs. They are committed under
# doc/images with this file as their generator, so that readers without a build folder see them.
BUILD ?= build
IMAGES := doc/images
PICTURE := openroad -python -no_splash -exit scripts/layout_picture.py
# The ir check analyses the drop at the slow corner, 0.63 V, against 1% in a tile and 2% in the top.
IR_SUPPLY := 0.63
IR_LIMIT_djt_tile := 1
IR_LIMIT_murex_djt := 2

.PHONY: pictures layout-pictures ir-maps

pictures: layout-pictures ir-maps

layout-pictures:
	$(PICTURE) --odb $(BUILD)/djt_tile/eco.odb --out $(IMAGES)/djt_tile_final.png
	$(PICTURE) --odb $(BUILD)/murex_djt/eco.odb --out $(IMAGES)/murex_djt_final.png

# one map for each rail of each level
ir-maps:
	$(foreach level,djt_tile murex_djt,$(foreach rail,VDD VSS,\
		python3 scripts/ir_map.py --voltages $(BUILD)/signoff/$(level)/ir/$(rail).voltage.csv --rail $(rail) \
		--supply $(IR_SUPPLY) --limit-pct $(IR_LIMIT_$(level)) --out $(IMAGES)/$(level)_ir_$(rail).png &&)) true
