FLOW_BUILD ?= build
NUM_CORES ?= 6

BACKEND_LEVELS := ha_slice ha_order ha_top

# the kit's views for streaming; the SRAMs have no layout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY := fake.*

# the top streams the partitions' own layouts under their abstracts
stream_blocks = $(if $(filter ha_top,$(1)),$(foreach block,ha_slice ha_order,\
	--lef $(FLOW_BUILD)/views/$(block).lef --gds $(FLOW_BUILD)/views/$(block).gds))

.PRECIOUS: $(FLOW_BUILD)/%/4_1_cts.odb $(FLOW_BUILD)/%/5_1_grt.odb $(FLOW_BUILD)/%/5_2_route.odb $(FLOW_BUILD)/%/5_3_eco.odb \
	$(FLOW_BUILD)/%/6_final.odb $(FLOW_BUILD)/%/6_final.gds

.PHONY: $(addprefix cts-,$(BACKEND_LEVELS)) $(addprefix groute-,$(BACKEND_LEVELS)) \
	$(addprefix route-,$(BACKEND_LEVELS)) $(addprefix eco-,$(BACKEND_LEVELS)) $(addprefix final-,$(BACKEND_LEVELS)) \
	$(addprefix gds-,$(BACKEND_LEVELS)) $(addprefix views-,$(BACKEND_LEVELS))

$(addprefix cts-,$(BACKEND_LEVELS)): cts-%: $(FLOW_BUILD)/%/4_1_cts.odb
$(addprefix groute-,$(BACKEND_LEVELS)): groute-%: $(FLOW_BUILD)/%/5_1_grt.odb
$(addprefix route-,$(BACKEND_LEVELS)): route-%: $(FLOW_BUILD)/%/5_2_route.odb
$(addprefix eco-,$(BACKEND_LEVELS)): eco-%: $(FLOW_BUILD)/%/5_3_eco.odb
$(addprefix final-,$(BACKEND_LEVELS)): final-%: $(FLOW_BUILD)/%/6_final.odb
$(addprefix gds-,$(BACKEND_LEVELS)): gds-%: $(FLOW_BUILD)/%/6_final.gds
$(addprefix views-,$(BACKEND_LEVELS)): views-%: $(FLOW_BUILD)/views/%_slow.lib

stage.cts.output = $(FLOW_BUILD)/$(1)/4_1_cts.odb
stage.cts.needs = $(FLOW_BUILD)/$(1)/3_5_place_dp.odb $(call block_views,$(1))
stage.cts.inputs = flow/cts.tcl flow/backend.tcl $(if $(filter ha_top,$(1)),flow/hold_fast.tcl \
	$(foreach block,$(FLOW_BLOCKS),$(FLOW_BUILD)/views/$(block)_slow.clock)) $(call openroad_inputs,$(1))
stage.cts.after = detail_place

stage.route_global.output = $(FLOW_BUILD)/$(1)/5_1_grt.odb
stage.route_global.needs = $(FLOW_BUILD)/$(1)/4_1_cts.odb $(call block_views,$(1))
stage.route_global.inputs = flow/route.tcl flow/backend.tcl $(call ring_tracks,$(1)) $(call openroad_inputs,$(1))
stage.route_global.after = cts

stage.route_detail.output = $(FLOW_BUILD)/$(1)/5_2_route.odb
stage.route_detail.needs = $(FLOW_BUILD)/$(1)/5_1_grt.odb $(call block_views,$(1))
stage.route_detail.inputs = flow/route.tcl flow/backend.tcl $(call ring_tracks,$(1)) $(call openroad_inputs,$(1))
stage.route_detail.after = route_global

stage.eco.output = $(FLOW_BUILD)/$(1)/5_3_eco.odb
stage.eco.needs = $(FLOW_BUILD)/$(1)/5_2_route.odb $(call block_views,$(1))
stage.eco.inputs = flow/eco.tcl flow/backend.tcl $(if $(filter ha_top,$(1)),flow/ha_top/eco_reroute.tcl flow/ha_top/eco_slew_reading.tcl) $(call openroad_inputs,$(1))
stage.eco.after = route_detail

stage.finish.output = $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/6_final.spef
stage.finish.needs = $(FLOW_BUILD)/$(1)/5_3_eco.odb $(call block_views,$(1))
stage.finish.inputs = flow/finish.tcl flow/backend.tcl \
	$(if $(filter ha_top,$(1)),flow/ha_top/finish_edge.tcl flow/ha_top/edge_route.tcl flow/ha_top/flat_swaps.tcl \
	constraints/ha_top_shift.sdc,$(if $(call finish_setup_margin,$(1)),flow/finish_swaps.tcl)) $(call openroad_inputs,$(1))
stage.finish.after = eco
stage.finish.vars = $(openroad_vars) $(addprefix --var FINISH_SETUP_MARGIN=,$(call finish_setup_margin,$(1)))

# Vt swaps before a partition's fill aim at this setup margin, in ps, where
# one is given. Sign-off read an input budget path of ha_order 6.8 ps worse
# than the flow did (run R15: fwd0_valid into the output skid buffer, +6.6 ps
# in the flow, -0.2 ps in sign-off).
finish_setup_margin = $(if $(filter ha_order,$(1)),12)

# the stream reads the DEF that the finish stage writes with the database
stage.gds.output = $(FLOW_BUILD)/$(1)/6_final.gds
stage.gds.needs = $(FLOW_BUILD)/$(1)/6_final.odb $(call block_views,$(1))
stage.gds.inputs = $(FLOW_BUILD)/$(1)/6_final.def scripts/stream_gds.py \
	$(if $(filter ha_top,$(1)),$(foreach block,$(FLOW_BLOCKS),$(FLOW_BUILD)/views/$(block).lef $(FLOW_BUILD)/views/$(block).gds))
stage.gds.vars = --var 'STREAM_EMPTY=$(STREAM_EMPTY)' --var PLATFORM_DIR=$(PLATFORM_DIR) \
	--tool "$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'"
stage.gds.after = finish

stage.views.output = $(foreach corner,slow typical fast,$(FLOW_BUILD)/views/$(1)_$(corner).lib $(FLOW_BUILD)/views/$(1)_$(corner).clock) \
	$(foreach view,lef gds v sdc spef,$(FLOW_BUILD)/views/$(1).$(view))
stage.views.needs = $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds $(call block_views,$(1))
stage.views.inputs = $(FLOW_BUILD)/$(1)/6_final.spef flow/views.tcl $(call openroad_inputs,$(1))
stage.views.after = finish gds

# The top's detailed route and its ECO stage, whose reroute session routes
# the top again, run alone once the partitions are done: TOP_ROUTE_CORES
# threads, in their stamps too. Private, so that the stages before them keep
# their own count.
TOP_ROUTE_CORES ?= 12
$(FLOW_BUILD)/ha_top/stamps/route_detail $(FLOW_BUILD)/ha_top/stamps/eco \
$(FLOW_BUILD)/ha_top/5_2_route.odb $(FLOW_BUILD)/ha_top/5_3_eco.odb: private NUM_CORES = $(TOP_ROUTE_CORES)

# clock tree and timing repair with the tree; the top then repairs hold at
# the fast corner alone, where its divided CSR clock has its own latency
$(FLOW_BUILD)/%/4_1_cts.odb: $(FLOW_BUILD)/%/stamps/cts
	$(call stage_start,$*,cts)
	$(call openroad_stage,$*,cts)
	$(if $(filter ha_top,$*),$(call openroad_stage,$*,hold_fast,CORNERS=fast))
	$(call stage_done,$*,cts)

# global route and repair; stops on overflow
$(FLOW_BUILD)/%/5_1_grt.odb: $(FLOW_BUILD)/%/stamps/route_global
	$(call stage_start,$*,route_global)
	$(call openroad_stage,$*,route,ROUTE_STEP=global,_global)
	$(call stage_done,$*,route_global)

# OpenROAD has left this stage with status 1 after writing its database and
# closing its log, with no message, on both partitions (run R4). The stage
# counts as done only if the script reached its last line.
$(FLOW_BUILD)/%/5_2_route.odb: $(FLOW_BUILD)/%/stamps/route_detail
	$(call stage_start,$*,route_detail)
	$(call openroad_stage,$*,route,ROUTE_STEP=detail,_detail) \
	|| grep -q "route stage: 5_2_route.odb written" $(call flow_dir,$*)/route_detail.log
	$(call stage_done,$*,route_detail)

# The top's reroute session runs through a script that lists the net of a
# pin where the router stops without an access point (DRT-1231) and fails;
# the session then runs again from the start with that net routed again too,
# at most five times, each new run with one more net listed.
eco_reroute = cd $(CURDIR) && rm -f $(call flow_dir,$(1))/5_3_reroute_retry.txt && \
	for attempt in 1 2 3 4 5; do \
		LEVEL=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(call flow_dir,$(1)) NUM_CORES=$(NUM_CORES) \
		ECO_STEP=reroute openroad -exit -no_init -threads $(NUM_CORES) -log $(call flow_dir,$(1))/eco_reroute_$$attempt.log \
		flow/ha_top/eco_reroute.tcl > $(call flow_dir,$(1))/eco_reroute_$$attempt.out 2>&1 && break; \
		grep -v STA-1 $(call flow_dir,$(1))/eco_reroute_$$attempt.log | tail -n 5; \
		if [ $$attempt -lt 5 ] && [ -f $(call flow_dir,$(1))/5_3_reroute_retry.txt ] \
			&& [ $$(sort -u $(call flow_dir,$(1))/5_3_reroute_retry.txt | wc -l) -ge $$attempt ]; then continue; fi; \
		exit 1; \
	done

# The repair session runs again from the start where its router stopped
# without an access point (DRT-1231), with that pin's net routed again too,
# at most four times, each new run with one more net listed.
eco_repair = cd $(CURDIR) && rm -f $(call flow_dir,$(1))/5_3_repair_retry.txt && \
	for attempt in 1 2 3 4; do \
		LEVEL=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(call flow_dir,$(1)) NUM_CORES=$(NUM_CORES) \
		ECO_STEP=repair openroad -exit -no_init -threads $(NUM_CORES) -log $(call flow_dir,$(1))/eco_repair.log \
		flow/eco.tcl > $(call flow_dir,$(1))/eco_repair.out 2>&1 && break; \
		grep -v STA-1 $(call flow_dir,$(1))/eco_repair.log | tail -n 5; \
		if [ $$attempt -lt 4 ] && [ -f $(call flow_dir,$(1))/5_3_repair_retry.txt ] \
			&& [ $$(sort -u $(call flow_dir,$(1))/5_3_repair_retry.txt | wc -l) -ge $$attempt ]; then continue; fi; \
		exit 1; \
	done

# The top's slew after its reroute, read on the parasitics extracted from
# the rerouted database; a pin over its library's limit stops the stage.
eco_slew_reading = cd $(CURDIR) && LEVEL=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(call flow_dir,$(1)) NUM_CORES=$(NUM_CORES) \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(call flow_dir,$(1))/eco_slew_reading.log \
	flow/ha_top/eco_slew_reading.tcl > $(call flow_dir,$(1))/eco_slew_reading.out 2>&1 \
	|| (grep -v STA-1 $(call flow_dir,$(1))/eco_slew_reading.log | tail -n 20; exit 1)

# ECO on the routed database: its parasitics in a session of their own; at
# the top, slew repair and the nets shorted at partition edges routed again in
# one router session, their parasitics extracted once more and their slew
# read; then the
# choice of Vt swaps on failing setup paths (and the moves that a level asks
# for, routed again there), then swaps alone made on the routed database
$(FLOW_BUILD)/%/5_3_eco.odb: $(FLOW_BUILD)/%/stamps/eco
	$(call stage_start,$*,eco)
	rm -f $(FLOW_BUILD)/$*/5_3_rerouted.odb
	$(call openroad_stage,$*,eco,ECO_STEP=extract,_extract)
	$(if $(filter ha_top,$*),$(call eco_reroute,$*))
	$(if $(filter ha_top,$*),$(call openroad_stage,$*,eco,ECO_STEP=extract,_extract_rerouted))
	$(if $(filter ha_top,$*),$(call eco_slew_reading,$*))
	$(call eco_repair,$*)
	$(call openroad_stage,$*,eco,ECO_STEP=apply,_apply)
	$(call stage_done,$*,eco)

# At the top, the nets that the last detailed route left with markers are
# routed again first, in a scratch session with every other net held.
finish_edge = cd $(CURDIR) && LEVEL=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(call flow_dir,$(1)) NUM_CORES=$(NUM_CORES) \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(call flow_dir,$(1))/finish.log \
	flow/ha_top/finish_edge.tcl > $(call flow_dir,$(1))/finish.out 2>&1 \
	|| (grep -v STA-1 $(call flow_dir,$(1))/finish.log | tail -n 20; exit 1)

# fill, final database, DEF and parasitics; in a partition, Vt swaps chosen
# on the extracted ECO database first, where its settings ask for them
$(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/stamps/finish
	$(call stage_start,$*,finish)
	$(if $(filter ha_top,$*),$(call finish_edge,$*),$(if $(call finish_setup_margin,$*),$(call openroad_stage,$*,finish_swaps,FINISH_SETUP_MARGIN=$(call finish_setup_margin,$*)) \
		&&) $(call openroad_stage,$*,finish,FINISH_SETUP_MARGIN=$(call finish_setup_margin,$*)))
	$(call stage_done,$*,finish)

$(FLOW_BUILD)/%/6_final.gds: $(FLOW_BUILD)/%/stamps/gds
	$(call stage_start,$*,gds)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_BUILD)/$*/6_final.def --top $* \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty '$(STREAM_EMPTY)' \
		$(addprefix --lef ,$(STREAM_LEFS)) $(addprefix --gds ,$(STREAM_GDS)) \
		$(call stream_blocks,$*) --out $@ > $(FLOW_BUILD)/$*/6_final_gds.log 2>&1 \
		|| (tail -n 20 $(FLOW_BUILD)/$*/6_final_gds.log; exit 1)
	$(call stage_done,$*,gds)

# hand-off views of every level in one folder, each corner's timing model in a
# session of its own
$(FLOW_BUILD)/views/%_slow.lib: $(FLOW_BUILD)/%/stamps/views
	$(call stage_start,$*,views)
	mkdir -p $(FLOW_BUILD)/views
	$(call openroad_stage,$*,views,CORNERS=fast,_fast)
	$(call openroad_stage,$*,views,CORNERS=typical,_typical)
	$(call openroad_stage,$*,views,CORNERS=slow,_slow)
	cp $(FLOW_BUILD)/$*/6_final.gds $(FLOW_BUILD)/views/$*.gds
	$(call stage_done,$*,views)

# the stage's other views come with its slow Liberty
$(addprefix $(FLOW_BUILD)/views/%,.lef .gds .v .sdc .spef _typical.lib _fast.lib): $(FLOW_BUILD)/views/%_slow.lib ;

# picture of the routed level, from its GDS
.PHONY: $(addprefix picture-,$(BACKEND_LEVELS))
$(addprefix picture-,$(BACKEND_LEVELS)): picture-%: $(FLOW_BUILD)/%/6_final.gds
	$(PYTHON_EXE) scripts/gds_image.py $< $(FLOW_BUILD)/$*/$*_routed.png --width 900
