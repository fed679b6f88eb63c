# A1 stepping: the A1 RTL synthesized as A0 was, then a metal-only ECO per
# changed level on the routed A0 database
FLOW_BUILD ?= build
A1_LEVELS := ha_slice ha_top
A1_BUILD ?= $(FLOW_BUILD)/a1_flow
A0_BUILD ?= $(FLOW_BUILD)
A1_RTL ?= $(FLOW_BUILD)/a1/rtl
# Threads of an A1 session: the slice's run beside the A0 flows, the top's
# after A0's top is final, beside its sign-off run and own checks only. The
# top's incremental route walks the whole top in its first pass.
A1_CORES ?= 3
A1_TOP_CORES ?= 10
a1_cores = $(if $(filter ha_top,$(1)),$(A1_TOP_CORES),$(A1_CORES))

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

# Every A1 stage decides by the content of its inputs as the A0 stages do
# (mk/stages.mk): its output depends on a stamp under the level's A1 folder,
# which scripts/stage_hash.py rewrites only when the stage's inputs, make
# variables or tool versions differ from those of the recorded run, or its
# outputs from what that run wrote. Built files are named in the records by
# their place in the build folder.
A1_STAGES := a1_synth a1_dump a1_route a1_final a1_gds a1_views a1_signoff
a1_stamp = $(A1_BUILD)/$(1)/stamps/$(2)
a1_relative = $(patsubst $(abspath $(A1_RTL))/%,$(A1_RTL)/%,$(1))
a1_stage_args = --stamp $(call a1_stamp,$(1),$(2)) --level $(1)_a1 --stage $(2) \
	$(addprefix --output ,$(call a1.$(2).output,$(1))) \
	$(addprefix --after ,$(call a1.$(2).after,$(1))) \
	$(call a1.$(2).vars,$(1)) \
	$(sort $(call a1_relative,$(call a1.$(2).needs,$(1)) $(call a1.$(2).inputs,$(1))))
a1_stage_start = @mkdir -p $(A1_BUILD)/$(1)/stamps && { date +%s && cat $(call a1_stamp,$(1),$(2)); } > $(call a1_stamp,$(1),$(2)).start
a1_stage_done = @$(STAGE_HASH) done --stamp $(call a1_stamp,$(1),$(2)) --level $(1)_a1 --stage $(2) \
	$(addprefix --output ,$(call a1.$(2).output,$(1)))
a1_common = flow/common.tcl flow/outline.tcl flow/backend.tcl flow/$(1)/settings.tcl constraints/$(1)_func.sdc
a1_openroad_vars = --var NUM_CORES=$(call a1_cores,$(1)) --var FLOW_HOME=$(FLOW_HOME) --tool 'openroad -version'

a1.a1_synth.output = $(A1_BUILD)/$(1)/1_synth.v
a1.a1_synth.needs = $(call a1_sources,$(1))
a1.a1_synth.inputs = flow/$(1)/config.mk flow/synth.mk constraints/$(1)_func.sdc
a1.a1_synth.vars = --var NUM_CORES=$(A1_CORES) --var 'DONT_USE_CELLS=$(FLOW_DONT_USE)' --var FLOW_HOME=$(FLOW_HOME) \
	--tool 'yosys -V'

# the routed netlist, cells and slack of A0
a1.a1_dump.output = $(addprefix $(A1_BUILD)/$(1)/,a0_netlist.v a0_cells.tsv a0_slack.tsv)
a1.a1_dump.needs = $(A0_BUILD)/$(1)/6_final.odb $(call a1_blocks,$(1))
a1.a1_dump.inputs = $(A0_BUILD)/$(1)/6_final.spef flow/a1_eco.tcl flow/a1_markers.tcl $(call a1_common,$(1))
a1.a1_dump.vars = $(a1_openroad_vars)
a1.a1_dump.after = $(FLOW_BUILD)/$(1)/stamps/finish $(if $(filter ha_top,$(1)),$(call a1_stamp,ha_slice,a1_views))

a1.a1_route.output = $(addprefix $(A1_BUILD)/$(1)/,6_2_route.def 6_1_edit.def a1_changed_nets.txt a1_branch_nets.txt a0_core.txt)
a1.a1_route.needs = $(A1_BUILD)/$(1)/a0_netlist.v $(A1_BUILD)/$(1)/1_synth.v
a1.a1_route.inputs = $(addprefix $(A1_BUILD)/$(1)/,a0_cells.tsv a0_slack.tsv) $(call a1_blocks,$(1)) \
	scripts/a1_patch.py flow/a1_eco.tcl flow/a1_markers.tcl $(call a1_common,$(1)) \
	$(if $(filter ha_top,$(1)),doc/pins/ha_top.csv)
a1.a1_route.vars = $(a1_openroad_vars) --var A1_ATTEMPTS=$(A1_ATTEMPTS) \
	--var 'A1_PATCH_OPTIONS=$(call a1_patch_options,$(1))' --var A1_BRANCHES=$(call a1_branches,$(1)) \
	--var A1_ROUTE=$(call a1_route_mode,$(1)) --tool 'python3 --version'
a1.a1_route.after = $(call a1_stamp,$(1),a1_dump) $(call a1_stamp,$(1),a1_synth)

a1.a1_final.output = $(addprefix $(A1_BUILD)/$(1)/,6_final.odb 6_final.def 6_final.spef)
a1.a1_final.needs = $(A1_BUILD)/$(1)/6_2_route.def
a1.a1_final.inputs = $(addprefix $(A1_BUILD)/$(1)/,6_1_edit.def a1_changed_nets.txt a1_branch_nets.txt a0_core.txt) \
	scripts/def_splice.py flow/a1_eco.tcl flow/a1_markers.tcl $(call a1_blocks,$(1)) $(call a1_common,$(1))
a1.a1_final.vars = $(a1_openroad_vars) --var A1_ROUTE=$(call a1_route_mode,$(1))
a1.a1_final.after = $(call a1_stamp,$(1),a1_route)

a1.a1_gds.output = $(A1_BUILD)/$(1)/6_final.gds
a1.a1_gds.needs = $(A1_BUILD)/$(1)/6_final.odb
a1.a1_gds.inputs = $(A1_BUILD)/$(1)/6_final.def scripts/stream_gds.py \
	$(if $(filter ha_top,$(1)),$(foreach block,ha_slice ha_order,$(A1_BUILD)/views/$(block).lef $(A1_BUILD)/views/$(block).gds))
a1.a1_gds.vars = --var 'STREAM_EMPTY=$(STREAM_EMPTY)' --var PLATFORM_DIR=$(PLATFORM_DIR) \
	--tool "$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'"
a1.a1_gds.after = $(call a1_stamp,$(1),a1_final)

a1.a1_views.output = $(foreach corner,slow typical fast,$(A1_BUILD)/views/$(1)_$(corner).lib $(A1_BUILD)/views/$(1)_$(corner).clock) \
	$(foreach view,lef gds v sdc spef,$(A1_BUILD)/views/$(1).$(view))
a1.a1_views.needs = $(A1_BUILD)/$(1)/6_final.odb $(A1_BUILD)/$(1)/6_final.gds
a1.a1_views.inputs = $(A1_BUILD)/$(1)/6_final.spef flow/views.tcl $(call a1_blocks,$(1)) $(call a1_common,$(1))
a1.a1_views.vars = $(a1_openroad_vars)
a1.a1_views.after = $(call a1_stamp,$(1),a1_gds)

# the sign-off run reads every file of the checkout, like A0's, and the A0
# database that its frozen table starts from
a1.a1_signoff.output = $(FLOW_BUILD)/signoff/$(1)_a1/report.json $(FLOW_BUILD)/signoff_$(1)_a1.log
a1.a1_signoff.needs = $(A1_BUILD)/$(1)/6_final.gds $(A1_BUILD)/views/$(1)_slow.lib
a1.a1_signoff.inputs = $(A1_BUILD)/$(1)/1_synth.v $(A1_BUILD)/$(1)/6_final.odb $(A0_BUILD)/$(1)/6_final.odb \
	$(call a1_blocks,$(1)) $(if $(filter ha_top,$(1)),$(foreach block,ha_slice ha_order,\
	$(foreach corner,typical fast,$(A1_BUILD)/views/$(block)_$(corner).lib) $(A1_BUILD)/views/$(block).lef $(A1_BUILD)/views/$(block).gds))
a1.a1_signoff.vars = --tracked --tool 'signoff --version'
a1.a1_signoff.after = $(call a1_stamp,$(1),a1_views)

define a1_stage_rule
$(call a1_stamp,$(1),$(2)): $$$$(call a1.$(2).needs,$(1)) FORCE
	+@mkdir -p $(A1_BUILD)/$(1)/stamps && $$(STAGE_HASH) check $$(call a1_stage_args,$(1),$(2))
endef

# A1 synthesis as A0's, from the patched copy and a clean start, since the
# stock flow's own make decides by dates
a1_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(abspath $(A1_BUILD))/$(1)/orfs NUM_CORES=$(A1_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(call a1_sources,$(1))"
define a1_synth_rule
$(A1_BUILD)/$(1)/1_synth.v: $(call a1_stamp,$(1),a1_synth)
	$$(call a1_stage_start,$(1),a1_synth)
	mkdir -p $(A1_BUILD)/$(1)
	$$(call a1_orfs,$(1)) clean_synth > $(A1_BUILD)/$(1)/1_synth.log 2>&1
	$$(call a1_orfs,$(1)) $$(abspath $(A1_BUILD))/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v >> $(A1_BUILD)/$(1)/1_synth.log 2>&1 \
		|| (tail -30 $(A1_BUILD)/$(1)/1_synth.log; exit 1)
	cp $(A1_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	$$(call a1_stage_done,$(1),a1_synth)
endef
$(foreach level,$(A1_LEVELS),$(eval $(call a1_synth_rule,$(level))))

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
a1_run = cd $(CURDIR) && LEVEL=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(call a1_dir,$(1)) \
	A0_DIR=$(abspath $(A0_BUILD))/$(1) NUM_CORES=$(call a1_cores,$(1)) $(4) \
	openroad -exit -no_init -threads $(call a1_cores,$(1)) -log $(call a1_dir,$(1))/$(3).log flow/$(2).tcl \
	> $(call a1_dir,$(1))/$(3).out 2>&1 \
	|| (grep -v STA-1 $(call a1_dir,$(1))/$(3).log | tail -n 20; exit 1)
a1_stage = $(call a1_run,$(1),a1_eco,a1_eco_$(2),ECO_STEP=$(2))

# The slew reading of the route and final stages on a level's final A1
# database alone; it stops on any pin over the limit.
.PHONY: $(addprefix slew-a1-,$(A1_LEVELS))
$(addprefix slew-a1-,$(A1_LEVELS)): slew-a1-%: $(A1_BUILD)/%/6_final.odb
	$(call a1_run,$*,a1_eco,a1_slew,ECO_STEP=slew)
	@grep "A1 ECO" $(call a1_dir,$*)/a1_slew.log | tail -n 1

.PHONY: $(addprefix eco-a1-,$(A1_LEVELS))
$(addprefix eco-a1-,$(A1_LEVELS)): eco-a1-%: $(A1_BUILD)/%/6_final.gds $(A1_BUILD)/views/%_slow.lib

.PRECIOUS: $(foreach level,$(A1_LEVELS),$(foreach stage,$(A1_STAGES),$(call a1.$(stage).output,$(level))))

# The patch (the A1 netlist's cones mapped onto spares), its connections on
# the A0 database and the route of the changed nets with every other net
# held. A spare whose pin the router can't reach clean is given up, and the
# patch is made again without it, up to three times.
A1_ATTEMPTS ?= 3

# On the top the CSR change adds 8 flops on clk_csr and about 45 gates. The
# A0 top has a bank of eight spare clusters at the CSR read-data register,
# with their flops on its clock (flow/ha_top/settings.tcl), and a spare flop
# on another clock may move its clock pin onto the nearest clk_csr spare
# leaf. The top's patch also takes, among equal routed nets, one with a pin
# near the targets (on run R9's top, built without the bank, the patch had
# tapped the AXI write-valid input at the west edge, 180 um away, and placed
# five gates beside it), maps with ABC's area mapper too, and lets NAND2,
# NOR2 and AOI22 spares stand in for inverters and AOI22 for NAND2 and NOR2:
# on R9's top that took the patch from 58 gates up to 100 um away to 45
# gates within 70 um of the targets.
# A port that A0 leaves unread (the top's axi_wdata[7:4]) reaches the patch
# through a chain of spare inverters from its pin, whose place the committed
# pin order gives.
# A spare flop of the top's patch drives its loads within 10 um itself and
# the farther ones through a buffer of free spares beside it (run R12: the
# SDFHx1 output net of u_csr.sticky_q[5], routed to 107 um, read 375 ps).
# The slice's patch ends each output whose last input arrives late (the
# issue select's buffered net, at 822 ps of 1111 in run R14) in one gate that
# takes it: mapped whole, R14's patch put seven spare gates in series behind
# it and missed setup by 142.5 ps.
a1_patch_options = $(if $(filter ha_top,$(1)),--move-clock --reach 100 --prefer-near --substitute --amap \
	--pins doc/pins/ha_top.csv --flop-reach 10,--factor-late)

# On the top, a routed net that the patch only loads keeps its A0 wiring and
# gains a branch to its new pins. Its decoder nets in the CSR block, routed
# again whole among held neighbors, kept 26 markers through 20 passes on R6.
A1_BRANCH_LEVELS ?= ha_top
# Levels whose changed nets are routed in the A0 database itself, where the
# router may move other wires (flow/a1_eco.tcl); the others route them in a
# scratch session among held wiring. Branches serve the held route only.
A1_INCREMENTAL_LEVELS ?= ha_top
a1_route_mode = $(if $(filter $(1),$(A1_INCREMENTAL_LEVELS)),incremental,held)
a1_branches = $(if $(filter $(1),$(A1_BRANCH_LEVELS)),$(if $(filter incremental,$(call a1_route_mode,$(1))),0,1),0)

define a1_eco_rules
# the routed netlist, cells and slack of A0
$(A1_BUILD)/$(1)/a0_netlist.v: $(call a1_stamp,$(1),a1_dump)
	$$(call a1_stage_start,$(1),a1_dump)
	$$(call a1_stage,$(1),dump)
	$$(call a1_stage_done,$(1),a1_dump)

$(A1_BUILD)/$(1)/6_2_route.def: $(call a1_stamp,$(1),a1_route)
	$$(call a1_stage_start,$(1),a1_route)
	rm -f $(A1_BUILD)/$(1)/avoid_spares.txt $(A1_BUILD)/$(1)/a1_reroute_extra.txt $(A1_BUILD)/$(1)/6_2_route.def
	for attempt in $$$$(seq $$(A1_ATTEMPTS)); do \
		touch $(A1_BUILD)/$(1)/avoid_spares.txt $(A1_BUILD)/$(1)/a1_reroute_extra.txt; \
		listed=$$$$(cat $(A1_BUILD)/$(1)/avoid_spares.txt $(A1_BUILD)/$(1)/a1_reroute_extra.txt | md5sum); \
		python3 scripts/a1_patch.py --old $(A1_BUILD)/$(1)/a0_netlist.v --new $(A1_BUILD)/$(1)/1_synth.v \
			--cells $(A1_BUILD)/$(1)/a0_cells.tsv --slack $(A1_BUILD)/$(1)/a0_slack.tsv \
			$$(addprefix --liberty ,$$(A1_LIBERTY) $$(call a1_block_liberty,$(1))) --hold scan_en=0 --ignore-port 'scan_out*' \
			$$(call a1_patch_options,$(1)) \
			$$$$(sed 's/^/--avoid /' $(A1_BUILD)/$(1)/avoid_spares.txt) \
			--out $(A1_BUILD)/$(1) > $(A1_BUILD)/$(1)/patch.log 2>&1 || { tail -n 20 $(A1_BUILD)/$(1)/patch.log; exit 1; }; \
		tail -n 1 $(A1_BUILD)/$(1)/patch.log; \
		$$(call a1_run,$(1),a1_eco,a1_eco_edit,ECO_STEP=edit A1_BRANCHES=$$(call a1_branches,$(1))) || exit 1; \
		if $$(call a1_run,$(1),a1_eco,a1_eco_route,ECO_STEP=route A1_ROUTE=$$(call a1_route_mode,$(1))); then exit 0; fi; \
		grep "A1 ECO" $(A1_BUILD)/$(1)/a1_eco_route.log | tail -n 1; \
		if [ "$$$$(cat $(A1_BUILD)/$(1)/avoid_spares.txt $(A1_BUILD)/$(1)/a1_reroute_extra.txt | md5sum)" = "$$$$listed" ]; then \
			echo "A1 ECO: no spare given up and no net listed, so another attempt would repeat this one"; exit 1; fi; \
	done; exit 1
	$$(call a1_stage_done,$(1),a1_route)

# the changed nets' routes spliced into the patched DEF, and the A1 database read from it
$(A1_BUILD)/$(1)/6_final.odb: $(call a1_stamp,$(1),a1_final)
	$$(call a1_stage_start,$(1),a1_final)
	if [ "$(call a1_route_mode,$(1))" = incremental ]; then \
		cp $(A1_BUILD)/$(1)/6_2_route.def $(A1_BUILD)/$(1)/6_final.def; \
	else \
		python3 scripts/def_splice.py --base $(A1_BUILD)/$(1)/6_1_edit.def --routed $(A1_BUILD)/$(1)/6_2_route.def \
			--nets $(A1_BUILD)/$(1)/a1_changed_nets.txt --branches $(A1_BUILD)/$(1)/a1_branch_nets.txt \
			--out $(A1_BUILD)/$(1)/6_final.def; \
	fi
	$$(call a1_stage,$(1),final)
	$$(call a1_stage_done,$(1),a1_final)

$(A1_BUILD)/$(1)/6_final.gds: $(call a1_stamp,$(1),a1_gds)
	$$(call a1_stage_start,$(1),a1_gds)
	$$(PYTHON_EXE) scripts/stream_gds.py --def $(A1_BUILD)/$(1)/6_final.def --top $(1) \
		--tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$$(STREAM_EMPTY)' \
		$$(addprefix --lef ,$$(STREAM_LEFS)) $$(addprefix --gds ,$$(STREAM_GDS)) \
		$$(call a1_stream_blocks,$(1)) --out $$@ > $(A1_BUILD)/$(1)/6_final_gds.log 2>&1 \
		|| (tail -n 20 $(A1_BUILD)/$(1)/6_final_gds.log; exit 1)
	$$(call a1_stage_done,$(1),a1_gds)

# views, one corner a session, beside A0's under the A1 folder
$(A1_BUILD)/views/$(1)_slow.lib: $(call a1_stamp,$(1),a1_views)
	$$(call a1_stage_start,$(1),a1_views)
	mkdir -p $(A1_BUILD)/views
	$$(call a1_run,$(1),views,views_fast,CORNERS=fast)
	$$(call a1_run,$(1),views,views_typical,CORNERS=typical)
	$$(call a1_run,$(1),views,views_slow,CORNERS=slow)
	cp $(A1_BUILD)/$(1)/6_final.gds $(A1_BUILD)/views/$(1).gds
	$$(call a1_stage_done,$(1),a1_views)

# the stage's other outputs come with its first
$(filter-out $(A1_BUILD)/$(1)/a0_netlist.v,$(call a1.a1_dump.output,$(1))): $(A1_BUILD)/$(1)/a0_netlist.v ;
$(filter-out $(A1_BUILD)/$(1)/6_2_route.def,$(call a1.a1_route.output,$(1))): $(A1_BUILD)/$(1)/6_2_route.def ;
$(filter-out $(A1_BUILD)/$(1)/6_final.odb,$(call a1.a1_final.output,$(1))): $(A1_BUILD)/$(1)/6_final.odb ;
$(filter-out $(A1_BUILD)/views/$(1)_slow.lib,$(call a1.a1_views.output,$(1))): $(A1_BUILD)/views/$(1)_slow.lib ;
endef
$(foreach level,$(A1_LEVELS),$(eval $(call a1_eco_rules,$(level))))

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
# signoff: jobs of its sub-make, beside the A0 levels. This file is read
# first, so its top comes first here too (mk/signoff.mk).
.PHONY: $(addprefix signoff-a1-,$(A1_LEVELS))
signoff-all: $(addprefix signoff-a1-,ha_top ha_slice) $(addprefix xor-a1-,$(A1_LEVELS)) $(addprefix scan-shift-a1-,$(A1_LEVELS))

# A run is recorded only when signoff exits 0.
$(addprefix signoff-a1-,$(A1_LEVELS)): signoff-a1-%: $(FLOW_BUILD)/signoff/%_a1/report.json
	@tail -n 1 $(FLOW_BUILD)/signoff_$*_a1.log

define a1_signoff_rule
$(FLOW_BUILD)/signoff/$(1)_a1/report.json: $(call a1_stamp,$(1),a1_signoff)
	$$(call a1_stage_start,$(1),a1_signoff)
	signoff run signoff/$(1)_a1.toml -j $$(call signoff_cores,$(1)_a1) --out $(FLOW_BUILD)/signoff/$(1)_a1 \
		> $(FLOW_BUILD)/signoff_$(1)_a1.log 2>&1; status=$$$$?; tail -n 40 $(FLOW_BUILD)/signoff_$(1)_a1.log; exit $$$$status
	$$(call a1_stage_done,$(1),a1_signoff)
endef
$(foreach level,$(A1_LEVELS),$(eval $(call a1_signoff_rule,$(level))))
$(foreach level,$(A1_LEVELS),$(FLOW_BUILD)/signoff_$(level)_a1.log): $(FLOW_BUILD)/signoff_%_a1.log: $(FLOW_BUILD)/signoff/%_a1/report.json ;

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

# the stamps last, since their prerequisites name variables defined above
$(foreach level,$(A1_LEVELS),$(foreach stage,$(A1_STAGES),$(eval $(call a1_stage_rule,$(level),$(stage)))))
