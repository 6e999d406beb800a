# ------------------------------------------------------------------
# picture.mk : routed layout picture coloured by unit
# ------------------------------------------------------------------

# PICTURE_DIR moves the picture out of the layout folder, so that an
# older layout can be drawn without writing into it.
PICTURE_DIR    ?= $(PNR_DIR)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PICTURE_DIR)/final_units.png: $(PNR_DIR)/final.def $(PNR_DIR)/final.v flow/picture_units.py
	@mkdir -p $(PICTURE_DIR)/logs
	$(PICTURE_PYTHON) flow/picture_units.py --platform $(PLATFORM_DIR) \
	    --def $(PNR_DIR)/final.def --netlist $(PNR_DIR)/final.v --out $@ \
	    > $(PICTURE_DIR)/logs/picture_units.log 2>&1 \
	    || { tail -n 20 $(PICTURE_DIR)/logs/picture_units.log; exit 1; }

.PHONY: picture-units

picture-units: $(PICTURE_DIR)/final_units.png
