SIGNOFF_LEVELS := ha_slice ha_order ha_top
SIGNOFF_PARTITIONS := ha_slice ha_order

# Jobs of make signoff. With NUM_CORES 6 a flow job, SIGNOFF_CORES 4 a
# sign-off run and OWN_THREADS 4 an own check, no three jobs take more than
# 15 threads: the partitions' flows and the top's synthesis first, then the
# top's flow beside the partitions' sign-off runs. Once the A0 top is final,
# its sign-off run (TOP_SIGNOFF_CORES 6), its own checks and the A1 top's
# ECO (A1_TOP_CORES 10) take up to 20 threads for about an hour, since the
# A1 top's route and sign-off run lie on the critical path.
SIGNOFF_JOBS := 3

.PHONY: signoff signoff-all bumps $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix checks-,$(SIGNOFF_LEVELS)) \
	$(addprefix own-built-,$(SIGNOFF_LEVELS))

# Every level from its RTL to GDS, the partitions' views for the top, then the
# sign-off command and the project's own scripts on each level. Run with -k,
# so that one level's failure leaves the others' results.
signoff:
	+$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-all

# The top's checks come first, so that make starts the jobs on its path, the
# partitions' flows and then the top's, ahead of the partitions' sign-off
# runs, which lie off it. The own checks across levels read every level's
# sign-off report, so they
# wait for every run, whatever its result. A level's own scripts read only its
# layout and run beside its sign-off run.
signoff-all: $(addprefix checks-,ha_top $(SIGNOFF_PARTITIONS)) .WAIT flat-timing ir-total

$(addprefix checks-,$(SIGNOFF_LEVELS)): checks-%: signoff-% own-built-%

$(addprefix own-built-,$(SIGNOFF_LEVELS)): own-built-%: $(FLOW_BUILD)/%/6_final.gds .WAIT own-%

# The sign-off run of a level decides by content like a flow stage: every
# file of the checkout, since a configuration can name any of them, but the
# README and the run records (scripts/stage_hash.py), and the built files
# that it reads. signoff empties its folder, so each level has
# its own. A run is recorded only when signoff exits 0.
signoff_block_views = $(if $(filter ha_top,$(1)),$(foreach block,$(SIGNOFF_PARTITIONS),\
	$(FLOW_BUILD)/views/$(block).lef $(FLOW_BUILD)/views/$(block).gds \
	$(foreach corner,slow typical fast,$(FLOW_BUILD)/views/$(block)_$(corner).lib)))

stage.signoff.output = $(FLOW_BUILD)/signoff/$(1)/report.json $(FLOW_BUILD)/signoff_$(1).log
stage.signoff.needs = $(FLOW_BUILD)/$(1)/6_final.gds \
	$(if $(filter ha_top,$(1)),$(call block_views,$(1)),$(FLOW_BUILD)/views/$(1)_slow.lib)
stage.signoff.inputs = $(FLOW_BUILD)/$(1)/1_synth.v $(FLOW_BUILD)/$(1)/6_final.odb $(call signoff_block_views,$(1))
stage.signoff.vars = --tracked --tool 'signoff --version'
stage.signoff.after = gds $(if $(filter ha_top,$(1)),,views)

$(FLOW_BUILD)/signoff/%/report.json: $(FLOW_BUILD)/%/stamps/signoff
	$(call stage_start,$*,signoff)
	signoff run signoff/$*.toml -j $(call signoff_cores,$*) --out $(FLOW_BUILD)/signoff/$* \
		> $(FLOW_BUILD)/signoff_$*.log 2>&1; status=$$?; tail -n 40 $(FLOW_BUILD)/signoff_$*.log; exit $$status
	$(call stage_done,$*,signoff)

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%: $(FLOW_BUILD)/signoff/%/report.json
	@tail -n 1 $(FLOW_BUILD)/signoff_$*.log

# The top's IR feed points under the SoC bumps, from its final database. The
# file is committed, since every sign-off run of the top includes it.
bumps: $(FLOW_BUILD)/ha_top/6_final.odb
	openroad -exit -no_init -python scripts/bump_sources.py --odb $< --out signoff/ha_top_bumps.toml

# Release 1.0: the release bars of each configuration, where nothing may be
# open, after that configuration's own sign-off run, each in a folder of its
# own. Not part of make signoff: each is a whole sign-off run again.
RELEASE_CONFIGS := ha_slice ha_order ha_top ha_slice_a1 ha_top_a1
.PHONY: release $(addprefix release-,$(RELEASE_CONFIGS))
release: $(addprefix release-,$(RELEASE_CONFIGS))
release_after = $(if $(filter %_a1,$(1)),signoff-a1-$(patsubst %_a1,%,$(1)),signoff-$(1))
$(foreach config,$(RELEASE_CONFIGS),$(eval release-$(config): $(call release_after,$(config))))
$(addprefix release-,$(RELEASE_CONFIGS)): release-%:
	signoff run signoff/$*.toml --release -j $(call signoff_cores,$*) --out $(FLOW_BUILD)/release/$* \
		> $(FLOW_BUILD)/release_$*.log 2>&1; status=$$?; tail -n 40 $(FLOW_BUILD)/release_$*.log; exit $$status
