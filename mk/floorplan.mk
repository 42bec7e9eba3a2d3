# The pin table of a level, written once from the pins that the placement rules gave on the frozen outline
# (the level's 2_2_macros_pins.def from a floorplan run whose settings name no PIN_TABLE). From then on
# the floorplan places the pins from the table, so that a netlist change moves none.
define freeze_pins
.PHONY: $(1)-freeze-pins
$(1)-freeze-pins:
	ADDITIONAL_LEFS="$$($(1)_ADDITIONAL_LEFS)" PINS_DEF=$$($(1)_DIR)/2_2_macros_pins.def \
	  PIN_TABLE_OUT=flow/settings/$(2)_pins.txt $$(call layout_python,scripts/freeze_pins.py,$$($(1)_DIR)/freeze_pins.log)
	tail -1 $$($(1)_DIR)/freeze_pins.log
endef

$(eval $(call freeze_pins,lane,$(lane_LEVEL)))
$(eval $(call freeze_pins,top,$(top_LEVEL)))
