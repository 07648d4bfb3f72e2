# CLOCK TREE PICTURE
# The tree of core_clk in the layout that make clock-sinks timed, coloured by depth, with its late sinks marked.
CLOCK_PICTURE_PNG ?= $(FLOW_BUILD)/reports/clock_tree.png
CLOCK_SINKS_TABLE = $(FLOW_BUILD)/reports/clock_sinks.tsv
.PHONY: clock-picture
clock-picture:
	@test -f $(CLOCK_SINKS_TABLE) -a -f $(FLOW_BUILD)/logs/clock_sinks.log || \
	  { echo "FAIL: no $(CLOCK_SINKS_TABLE), run make clock-sinks first"; exit 1; }
	@python3 scripts/clock_picture.py --def $(FLOW_BUILD)/$(CLOCK_STAGE).def --sinks $(CLOCK_SINKS_TABLE) \
	  --log $(FLOW_BUILD)/logs/clock_sinks.log --grade "$(basename $(notdir $(CONFIG))), $(GRADE) MHz" \
	  --png $(CLOCK_PICTURE_PNG) $(CELL_LEFS) $(MACRO_LEFS)
