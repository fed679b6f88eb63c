# A1 stepping: the A1 RTL synthesized as A0 was, then a metal-only ECO per
# changed level on the routed A0 database
FLOW_BUILD ?= build
A1_LEVELS := ha_slice ha_top
A1_BUILD ?= $(FLOW_BUILD)/a1_flow
A0_BUILD ?= $(FLOW_BUILD)
A1_RTL ?= $(FLOW_BUILD)/a1/rtl
A1_CORES ?= 3

.SECONDEXPANSION:

.PHONY: $(addprefix synth-a1-,$(A1_LEVELS))

$(addprefix synth-a1-,$(A1_LEVELS)): synth-a1-%: $(A1_BUILD)/%/1_synth.v

# the patched copy of the sources, made again when a source or patch changes;
# one target for all of them, so that parallel jobs never make it twice
$(abspath $(A1_RTL))/%.sv: $(A1_SOURCES)/inputs.sha256 ;

$(A1_SOURCES)/inputs.sha256: $(A1_INPUTS)
	$(MAKE) --no-print-directory a1-sources

# the level's own source list, read from the patched copy
a1_sources = $(patsubst rtl/%,$(abspath $(A1_RTL))/%,$(FLOW_RTL_$(1)))

$(A1_BUILD)/%/1_synth.v: flow/$$*/config.mk flow/synth.mk constraints/$$*_func.sdc $$(call a1_sources,$$*)
	mkdir -p $(A1_BUILD)/$*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk PROJECT_ROOT=$(CURDIR) \
		WORK_HOME=$(abspath $(A1_BUILD))/$*/orfs NUM_CORES=$(A1_CORES) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(call a1_sources,$*)" \
		$(abspath $(A1_BUILD))/$*/orfs/results/asap7/$*/base/1_2_yosys.v > $(A1_BUILD)/$*/1_synth.log 2>&1 \
		|| (tail -30 $(A1_BUILD)/$*/1_synth.log; exit 1)
	cp $(A1_BUILD)/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@

# the ECO's stages on the routed A0 database, one session each
A1_LIBERTY = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
	OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The A1 top takes the A1 slices' views and A0's ordering partition, all in
# the A1 views folder, where the sessions of the top look for them.
A1_PARTITION_VIEWS := $(addprefix $(A1_BUILD)/views/ha_order,.lef .gds .v .sdc .spef _slow.lib _typical.lib _fast.lib)
a1_blocks = $(if $(filter ha_top,$(1)),$(A1_BUILD)/views/ha_slice_slow.lib $(A1_PARTITION_VIEWS))
a1_block_liberty = $(if $(filter ha_top,$(1)),$(A1_BUILD)/views/ha_slice_slow.lib $(A1_BUILD)/views/ha_order_slow.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib)
a1_stream_blocks = $(if $(filter ha_top,$(1)),$(foreach block,ha_slice ha_order,\
	--lef $(A1_BUILD)/views/$(block).lef --gds $(A1_BUILD)/views/$(block).gds))

$(A1_PARTITION_VIEWS): $(A1_BUILD)/views/%: $(A0_BUILD)/views/%
	mkdir -p $(A1_BUILD)/views
	cp $< $@

a1_dir = $(abspath $(A1_BUILD))/$(1)
A1_COMMON = flow/common.tcl flow/outline.tcl flow/backend.tcl flow/$$*/settings.tcl constraints/$$*_func.sdc
a1_run = cd $(CURDIR) && LEVEL=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(call a1_dir,$(1)) \
	A0_DIR=$(abspath $(A0_BUILD))/$(1) NUM_CORES=$(A1_CORES) $(4) \
	openroad -exit -no_init -threads $(A1_CORES) -log $(call a1_dir,$(1))/$(3).log flow/$(2).tcl \
	> $(call a1_dir,$(1))/$(3).out 2>&1 \
	|| (grep -v STA-1 $(call a1_dir,$(1))/$(3).log | tail -n 20; exit 1)
a1_stage = $(call a1_run,$(1),a1_eco,a1_eco_$(2),ECO_STEP=$(2))

.PHONY: $(addprefix eco-a1-,$(A1_LEVELS))
$(addprefix eco-a1-,$(A1_LEVELS)): eco-a1-%: $(A1_BUILD)/%/6_final.gds $(A1_BUILD)/views/%_slow.lib

.PRECIOUS: $(A1_BUILD)/%/1_synth.v $(A1_BUILD)/%/a0_netlist.v $(A1_BUILD)/%/6_2_route.def \
	$(A1_BUILD)/%/6_final.odb $(A1_BUILD)/%/6_final.gds

# the routed netlist, cells and slack of A0
$(A1_BUILD)/%/a0_netlist.v: $(A0_BUILD)/%/6_final.odb flow/a1_eco.tcl $$(call a1_blocks,$$*)
	mkdir -p $(A1_BUILD)/$*
	$(call a1_stage,$*,dump)

# The patch (the A1 netlist's cones mapped onto spares), its connections on
# the A0 database and the route of the changed nets with every other net
# held. A spare whose pin the router can't reach clean is given up, and the
# patch is made again without it, up to three times.
A1_ATTEMPTS ?= 3

# The top's A0 layout hangs only the spare clusters next to the CSR block on
# clk_csr, fewer flops than the CSR change adds, so a spare flop there may move
# its clock pin onto the nearest clk_csr spare leaf. The CSR block runs at half
# the core clock. On run R9's top the CSR change mapped onto 58 gates, 24 of
# them inverters, with seven spares of each kind within 40 um of the CSR
# read-data register, and took spares up to 100 um away. The top's patch
# therefore takes, among equal routed nets, one with a pin near the targets
# (R9's patch had tapped the AXI write-valid input at the west edge, 180 um
# away, and placed five gates beside it), maps with ABC's area mapper too, and
# lets NAND2, NOR2 and AOI22 spares stand in for inverters and AOI22 for NAND2
# and NOR2: 45 gates, all within 70 um of the targets, on R9's top.
a1_patch_options = $(if $(filter ha_top,$(1)),--move-clock --reach 100 --prefer-near --substitute --amap)

# On the top, a routed net that the patch only loads keeps its A0 wiring and
# gains a branch to its new pins. Its decoder nets in the CSR block, routed
# again whole among held neighbors, kept 26 markers through 20 passes on R6.
A1_BRANCH_LEVELS ?= ha_top
$(A1_BUILD)/%/6_2_route.def: $(A1_BUILD)/%/a0_netlist.v $(A1_BUILD)/%/1_synth.v scripts/a1_patch.py flow/a1_eco.tcl flow/a1_markers.tcl $(A1_COMMON)
	rm -f $(A1_BUILD)/$*/avoid_spares.txt
	for attempt in $$(seq $(A1_ATTEMPTS)); do \
		touch $(A1_BUILD)/$*/avoid_spares.txt; \
		python3 scripts/a1_patch.py --old $(A1_BUILD)/$*/a0_netlist.v --new $(A1_BUILD)/$*/1_synth.v \
			--cells $(A1_BUILD)/$*/a0_cells.tsv --slack $(A1_BUILD)/$*/a0_slack.tsv \
			$(addprefix --liberty ,$(A1_LIBERTY) $(call a1_block_liberty,$*)) --hold scan_en=0 --ignore-port 'scan_out*' \
			$(call a1_patch_options,$*) \
			$$(sed 's/^/--avoid /' $(A1_BUILD)/$*/avoid_spares.txt) \
			--out $(A1_BUILD)/$* > $(A1_BUILD)/$*/patch.log 2>&1 || { tail -n 20 $(A1_BUILD)/$*/patch.log; exit 1; }; \
		tail -n 1 $(A1_BUILD)/$*/patch.log; \
		$(call a1_run,$*,a1_eco,a1_eco_edit,ECO_STEP=edit A1_BRANCHES=$(if $(filter $*,$(A1_BRANCH_LEVELS)),1,0)) || exit 1; \
		if $(call a1_stage,$*,route); then exit 0; fi; \
		grep "A1 ECO" $(A1_BUILD)/$*/a1_eco_route.log | tail -n 1; \
	done; exit 1

# the changed nets' routes spliced into the patched DEF, and the A1 database read from it
$(A1_BUILD)/%/6_final.odb: $(A1_BUILD)/%/6_2_route.def scripts/def_splice.py
	python3 scripts/def_splice.py --base $(A1_BUILD)/$*/6_1_edit.def --routed $(A1_BUILD)/$*/6_2_route.def \
		--nets $(A1_BUILD)/$*/a1_changed_nets.txt --branches $(A1_BUILD)/$*/a1_branch_nets.txt \
		--out $(A1_BUILD)/$*/6_final.def
	$(call a1_stage,$*,final)

$(A1_BUILD)/%/6_final.gds: $(A1_BUILD)/%/6_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(A1_BUILD)/$*/6_final.def --top $* \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(STREAM_EMPTY)' \
		$(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
		$(call a1_stream_blocks,$*) --out $@ > $(A1_BUILD)/$*/6_final_gds.log 2>&1 \
		|| (tail -n 20 $(A1_BUILD)/$*/6_final_gds.log; exit 1)

# views, one corner a session, beside A0's under the A1 folder
$(A1_BUILD)/views/%_slow.lib: $(A1_BUILD)/%/6_final.odb $(A1_BUILD)/%/6_final.gds flow/views.tcl
	mkdir -p $(A1_BUILD)/views
	$(call a1_run,$*,views,views_fast,CORNERS=fast)
	$(call a1_run,$*,views,views_typical,CORNERS=typical)
	$(call a1_run,$*,views,views_slow,CORNERS=slow)
	cp $(A1_BUILD)/$*/6_final.gds $(A1_BUILD)/views/$*.gds

# the project's own checks of A1: base layers against A0, and scan shift
# through every chain, which the spare flops sit in already
.PHONY: $(addprefix xor-a1-,$(A1_LEVELS)) $(addprefix scan-shift-a1-,$(A1_LEVELS)) a1-cases
$(addprefix xor-a1-,$(A1_LEVELS)): xor-a1-%: $(A1_BUILD)/%/6_final.gds
	$(PYTHON_EXE) scripts/gds_xor.py --first $(A0_BUILD)/$*/6_final.gds --second $(A1_BUILD)/$*/6_final.gds \
		--top $* --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --report $(A1_BUILD)/$*/xor_differences.txt

# Final netlist of a level without fillers and taps, from the A1 folder for a
# changed level and from A0's for the ordering partition. The top's chains
# run through the partitions' own netlists.
a1_database = $(if $(filter $(A1_LEVELS),$(1)),$(A1_BUILD),$(A0_BUILD))/$(1)/6_final.odb
a1_netlist = { mkdir -p $(2) && \
	printf '%s\n' 'read_db $(call a1_database,$(1))' \
		'write_verilog -remove_cells {FILLER* TAPCELL*} $(2)/$(1).v' > $(2)/$(1)_netlist.tcl && \
	openroad -exit -no_init -log $(2)/$(1)_netlist.log $(2)/$(1)_netlist.tcl > /dev/null \
	|| { tail -n 5 $(2)/$(1)_netlist.log; exit 1; }; }
a1_scan_levels = $(if $(filter ha_top,$(1)),ha_top ha_slice ha_order,$(1))

$(addprefix scan-shift-a1-,$(A1_LEVELS)): scan-shift-a1-%: $(A1_BUILD)/%/6_final.odb
	$(foreach level,$(call a1_scan_levels,$*),$(call a1_netlist,$(level),$(A1_BUILD)/own/$*/scan);)
	python3 scripts/scan_shift.py --top $* --out $(A1_BUILD)/own/$*/scan \
		$(foreach level,$(call a1_scan_levels,$*),--netlist $(A1_BUILD)/own/$*/scan/$(level).v \
		--chains $(level)=$(A0_BUILD)/$(level)/scan_chains.txt)

# the route's marker reader on a report with joins and other markers, and on
# one with a marker that it cannot read, which must stop it; no build needed
.PHONY: a1-markers
a1-markers:
	tclsh tests/cases/a1_markers/check.tcl

# the XOR's bad input: A0's slice with one cell moved by a site
own-cases: a1-cases
a1-cases: a1-markers
	mkdir -p $(OWN_BUILD)/cases
	$(PYTHON_EXE) scripts/gds_move_instance.py --gds $(A0_BUILD)/ha_slice/6_final.gds --top ha_slice \
		--out $(OWN_BUILD)/cases/ha_slice_moved.gds
	$(call expect_fail,$(PYTHON_EXE) scripts/gds_xor.py --first $(A0_BUILD)/ha_slice/6_final.gds \
		--second $(OWN_BUILD)/cases/ha_slice_moved.gds --top ha_slice \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyp,xor,GDS XOR FAIL)

# sign-off of each A1 level, with the XOR and the scan shift, as part of make
# signoff: jobs of its sub-make, beside the A0 levels
.PHONY: $(addprefix signoff-a1-,$(A1_LEVELS))
signoff-all: $(addprefix signoff-a1-,$(A1_LEVELS)) $(addprefix xor-a1-,$(A1_LEVELS)) $(addprefix scan-shift-a1-,$(A1_LEVELS))

$(addprefix signoff-a1-,$(A1_LEVELS)): signoff-a1-%: $(A1_BUILD)/%/6_final.gds $(A1_BUILD)/views/%_slow.lib
	signoff run signoff/$*_a1.toml -j $(SIGNOFF_CORES) --out $(FLOW_BUILD)/signoff/$*_a1 \
		> $(FLOW_BUILD)/signoff_$*_a1.log 2>&1; status=$$?; tail -n 40 $(FLOW_BUILD)/signoff_$*_a1.log; exit $$status

# Flat timing and the IR drop added across levels of A1: the A1 top and slice
# with A0's ordering partition, as A0's own targets do, after every A1
# sign-off run, whatever its result. Each reads what the flow and signoff
# wrote and starts neither.
.PHONY: a1-across flat-timing-a1 ir-total-a1
signoff-all: a1-across
a1-across: $(addprefix signoff-a1-,$(A1_LEVELS)) signoff-ha_order .WAIT flat-timing-a1 ir-total-a1

a1_report = $(FLOW_BUILD)/signoff/$(if $(filter $(A1_LEVELS),$(1)),$(1)_a1,$(1))/report.json
flat-timing-a1:
	$(foreach level,ha_top ha_slice ha_order,$(call a1_netlist,$(level),$(A1_BUILD)/own/flat);)
	python3 scripts/flat_timing.py --out $(A1_BUILD)/own/flat --threads $(OWN_THREADS) \
		--netlist $(A1_BUILD)/own/flat/ha_top.v --spef $(dir $(call a1_database,ha_top))6_final.spef \
		$(foreach level,ha_slice ha_order,--block $(A1_BUILD)/own/flat/$(level).v=$(dir $(call a1_database,$(level)))6_final.spef) \
		$(foreach level,ha_top ha_slice ha_order,--report $(level)=$(call a1_report,$(level)))

ir-total-a1:
	python3 scripts/ir_total.py --top $(call a1_report,ha_top) \
		$(foreach level,ha_slice ha_order,--partition $(call a1_report,$(level)))
