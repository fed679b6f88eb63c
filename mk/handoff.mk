FLOW_BUILD ?= build
HANDOFF_BUILD ?= $(FLOW_BUILD)/handoff
HANDOFF_A0 ?= $(FLOW_BUILD)
HANDOFF_A1 ?= $(A1_BUILD)
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS := ha_slice ha_order ha_top
HANDOFF_STEPPINGS := a0 a1
HANDOFF_RUNS ?= runs/handoff

.PHONY: handoff handoff-views handoff-excerpts handoff-cases \
	$(foreach stepping,$(HANDOFF_STEPPINGS),$(addprefix handoff-$(stepping)-,$(HANDOFF_LEVELS)))

# Every level of both steppings from its RTL, then the hand-off folders. The
# A1 sources are made first, since the A1 synthesis rule names them by
# absolute path and has no rule to make them from a clean build folder.
handoff: a1-sources .WAIT $(addprefix views-,$(HANDOFF_LEVELS)) $(addprefix eco-a1-,$(A1_LEVELS)) .WAIT handoff-views

# These targets read the views and final databases that the flow and the A1
# ECO have written and never start them. HANDOFF_A0 and HANDOFF_A1 name other
# build folders to hand off from.
handoff-views: $(foreach stepping,$(HANDOFF_STEPPINGS),$(addprefix handoff-$(stepping)-,$(HANDOFF_LEVELS)))

# A1 changes the slices and the top, and keeps A0's ordering partition
handoff_source = $(abspath $(if $(and $(filter a1,$(1)),$(filter $(A1_LEVELS),$(2))),$(HANDOFF_A1),$(HANDOFF_A0)))
handoff_views = $(HANDOFF_BUILD)/$(1)/views
handoff_done = $(HANDOFF_BUILD)/$(1)/$(2)/done
handoff_blocks = $(if $(filter ha_top,$(2)),$(foreach block,ha_slice ha_order,$(call handoff_done,$(1),$(block))))

handoff_log = $(HANDOFF_BUILD)/$(1)/$(2)/$(3)
handoff_session = LEVEL=$(2) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(HANDOFF_THREADS) $(5) \
	openroad -exit -no_init -threads $(HANDOFF_THREADS) -log $(call handoff_log,$(1),$(2),$(4)).log \
	scripts/$(3).tcl > $(call handoff_log,$(1),$(2),$(4)).out 2>&1 \
	|| { grep -v STA-1 $(call handoff_log,$(1),$(2),$(4)).log | tail -n 20; exit 1; }

# One level of one stepping: the flow's views copied, the top's abstract with
# the SoC ring's M7 tracks opened in its M7 obstruction; the one extraction of
# the kit's single RC corner under each timing corner's name; for each mode
# the constraints written out resolved on the final database, then read back
# on the hand-off netlist alone; the pin order from the routed DEF, which must
# match the one kept in doc/pins.
define handoff_level
handoff-$(1)-$(2): $(call handoff_done,$(1),$(2))

$(call handoff_done,$(1),$(2)): $(addprefix $(call handoff_source,$(1),$(2))/views/$(2),.gds .lef .v .spef \
		_slow.lib _typical.lib _fast.lib) \
	$(addprefix $(call handoff_source,$(1),$(2))/$(2)/6_final,.odb .def .spef) \
	$(foreach mode,func shift,constraints/$(2)_$(mode).sdc) doc/pins/$(2).csv \
	scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl scripts/check_sdc.py scripts/pin_order.py \
	scripts/ring_tracks_lef.py \
	$(call handoff_blocks,$(1),$(2))
	rm -f $$@
	mkdir -p $(call handoff_views,$(1)) $(HANDOFF_BUILD)/$(1)/$(2)
	cp $(addprefix $(call handoff_source,$(1),$(2))/views/$(2),.gds .v _slow.lib _typical.lib _fast.lib) \
		$(call handoff_views,$(1))/
	$(if $(filter ha_top,$(2)),python3 scripts/ring_tracks_lef.py --lef $(call handoff_source,$(1),$(2))/views/$(2).lef \
		--def $(call handoff_source,$(1),$(2))/$(2)/6_final.def --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--out $(call handoff_views,$(1))/$(2).lef,cp $(call handoff_source,$(1),$(2))/views/$(2).lef $(call handoff_views,$(1))/)
	for corner in slow typical fast; do \
		cp $(call handoff_source,$(1),$(2))/views/$(2).spef $(call handoff_views,$(1))/$(2)_$$$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
		$(call handoff_session,$(1),$(2),handoff_sdc,sdc_$$$$mode,BUILD_DIR=$(call handoff_source,$(1),$(2))/$(2) \
			MODE=$$$$mode HANDOFF_DB=$(call handoff_source,$(1),$(2))/$(2)/6_final.odb \
			HANDOFF_SPEF=$(call handoff_source,$(1),$(2))/$(2)/6_final.spef \
			HANDOFF_SDC=$(abspath $(call handoff_views,$(1)))/$(2)_$$$$mode.sdc); \
		$(call handoff_session,$(1),$(2),handoff_sdc_read,read_$$$$mode,BUILD_DIR=$(abspath $(HANDOFF_BUILD))/$(1)/$(2) \
			CORNERS=slow HANDOFF_SDC=$(abspath $(call handoff_views,$(1)))/$(2)_$$$$mode.sdc); \
		python3 scripts/check_sdc.py $(call handoff_views,$(1))/$(2)_$$$$mode.sdc \
			--log $(call handoff_log,$(1),$(2),read_$$$$mode).log \
			--source-log $(call handoff_log,$(1),$(2),sdc_$$$$mode).log || exit 1; \
	done
	python3 scripts/pin_order.py --def $(call handoff_source,$(1),$(2))/$(2)/6_final.def --level $(2) \
		--out $(call handoff_views,$(1))/$(2)_pins.csv --check doc/pins/$(2).csv
	touch $$@
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

# The kept pin order, made again from a level's routed DEF after its
# floorplan changes: make pin-order-LEVEL
.PHONY: $(addprefix pin-order-,$(HANDOFF_LEVELS))
$(addprefix pin-order-,$(HANDOFF_LEVELS)): pin-order-%:
	python3 scripts/pin_order.py --def $(HANDOFF_A0)/$*/6_final.def --level $* --out doc/pins/$*.csv

# Short excerpts of the timing, IR and XOR results of both steppings for
# runs/, from the sign-off reports, the IR drop added across levels and the
# base-layer XOR of each A1 level against A0. A script that fails still
# leaves its verdict line, which the excerpt takes as it stands; a missing
# report or verdict line fails the excerpt.
HANDOFF_SIGNOFF ?= $(HANDOFF_A0)/signoff
handoff_report = $(HANDOFF_SIGNOFF)/$(if $(and $(filter a1,$(1)),$(filter $(A1_LEVELS),$(2))),$(2)_a1,$(2))/report.json
handoff-excerpts:
	mkdir -p $(HANDOFF_BUILD)/excerpts $(HANDOFF_RUNS)
	$(foreach stepping,$(HANDOFF_STEPPINGS),python3 scripts/ir_total.py --top $(call handoff_report,$(stepping),ha_top) \
		$(foreach level,ha_slice ha_order,--partition $(call handoff_report,$(stepping),$(level))) \
		> $(HANDOFF_BUILD)/excerpts/$(stepping)_ir_total.log 2>&1 || true;)
	$(foreach level,$(A1_LEVELS),$(PYTHON_EXE) scripts/gds_xor.py --first $(HANDOFF_A0)/$(level)/6_final.gds \
		--second $(HANDOFF_A1)/$(level)/6_final.gds --top $(level) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
		> $(HANDOFF_BUILD)/excerpts/a1_$(level)_xor.log 2>&1 || true;)
	python3 scripts/handoff_excerpts.py --out $(HANDOFF_RUNS) \
		$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),\
			--report $(stepping):$(level)=$(call handoff_report,$(stepping),$(level))) \
			--ir-total $(stepping)=$(HANDOFF_BUILD)/excerpts/$(stepping)_ir_total.log) \
		$(foreach level,$(A1_LEVELS),--xor $(level)=$(HANDOFF_BUILD)/excerpts/a1_$(level)_xor.log)

# bad inputs: the project's own constraints, which source the sign-off
# command's procedures; an SDC with a kit path in a comment; an SDC that
# leaves all but one of the slice's outputs unconstrained, read back on the
# slice; a pin order with two pins swapped
own-cases: handoff-cases
handoff-cases:
	mkdir -p $(OWN_BUILD)/cases
	$(call expect_fail,python3 scripts/check_sdc.py constraints/ha_top_func.sdc,sdc_source,SDC STANDALONE FAIL)
	printf '%s\n' 'create_clock -name clk -period 1111 [get_ports clk]' \
		'set_input_delay 500 -clock clk [get_ports req_valid]' 'set_output_delay 500 -clock clk [get_ports req_ready]' \
		'set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs] ;# /usr/local/share/asap7' \
		> $(OWN_BUILD)/cases/sdc_path.sdc
	$(call expect_fail,python3 scripts/check_sdc.py $(OWN_BUILD)/cases/sdc_path.sdc,sdc_path,SDC STANDALONE FAIL)
	printf '%s\n' 'create_clock -name clk -period 1111 [get_ports clk]' \
		'set_input_delay 450 -clock clk [all_inputs -no_clocks]' 'set_output_delay 450 -clock clk [get_ports req_ready]' \
		> $(OWN_BUILD)/cases/sdc_outputs.sdc
	LEVEL=ha_slice PROJECT_ROOT=$(CURDIR) NUM_CORES=1 CORNERS=slow BUILD_DIR=$(abspath $(HANDOFF_A0))/ha_slice \
		HANDOFF_SDC=$(abspath $(OWN_BUILD))/cases/sdc_outputs.sdc openroad -exit -no_init \
		-log $(OWN_BUILD)/cases/sdc_outputs_read.log scripts/handoff_sdc_read.tcl > /dev/null
	$(call expect_fail,python3 scripts/check_sdc.py $(OWN_BUILD)/cases/sdc_outputs.sdc \
		--log $(OWN_BUILD)/cases/sdc_outputs_read.log,sdc_outputs,SDC STANDALONE FAIL)
	awk -F, '$$1 == "north" && $$2 == 0 { first = $$0; next } $$1 == "north" && $$2 == 1 { print; print first; next } { print }' \
		doc/pins/ha_slice.csv > $(OWN_BUILD)/cases/ha_slice_pins_swapped.csv
	$(call expect_fail,python3 scripts/pin_order.py --def $(HANDOFF_A0)/ha_slice/6_final.def --level ha_slice \
		--check $(OWN_BUILD)/cases/ha_slice_pins_swapped.csv,pins_swapped,PIN ORDER FAIL)
