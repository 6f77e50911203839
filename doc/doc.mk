# ============================================================================
# doc.mk -- generated parts of the documents
# ============================================================================
# Run from the repository root: make -f doc/doc.mk pin-table

BUILD          ?= build
DOC_BUILD      ?= $(BUILD)/doc
DOC_GENERATED  ?= doc/generated
TOP_DEF        ?= $(BUILD)/dsb_top/final.def
TOP_LEF        ?= $(BUILD)/dsb_top/views/dsb_top.lef
TOP_IR         ?= $(BUILD)/signoff/dsb_top/ir
TOP_SIGNOFF_CONFIG ?= signoff/dsb_top.toml
PIN_TABLE      := python3 scripts/pin_table.py

.PHONY: pin-table pin-table-bad tap-currents

# ----------------------------------------------------------------------------
# Pin map of the top
# ----------------------------------------------------------------------------
# Made under build/ and copied beside the documents, which include the copy,
# so the documents read the same without a layout
pin-table:
	mkdir -p $(DOC_BUILD) $(DOC_GENERATED)
	$(PIN_TABLE) --def $(TOP_DEF) --lef $(TOP_LEF) --out $(DOC_BUILD)/dsb_top_pins.rst
	cp $(DOC_BUILD)/dsb_top_pins.rst $(DOC_GENERATED)/dsb_top_pins.rst

# A DEF cut off before the end of its pin list must fail
pin-table-bad:
	mkdir -p $(DOC_BUILD)
	test -f $(TOP_DEF)
	sed '/^END PINS/,$$d' $(TOP_DEF) > $(DOC_BUILD)/cut.def
	! $(PIN_TABLE) --def $(DOC_BUILD)/cut.def --out $(DOC_BUILD)/cut_pins.rst

# ----------------------------------------------------------------------------
# Supply tap currents of the last sign-off of the top
# ----------------------------------------------------------------------------
tap-currents:
	$(PIN_TABLE) --def $(TOP_DEF) --ir $(TOP_IR) --power $(TOP_SIGNOFF_CONFIG)
