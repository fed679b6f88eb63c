SIGNOFF_LEVELS := ha_slice ha_order ha_top

.PHONY: signoff handoff bumps $(addprefix signoff-,$(SIGNOFF_LEVELS))

# Every level from its RTL to GDS, the partitions' views for the top, then the
# sign-off command and the project's own scripts on each level. signoff empties
# its folder, so each level has its own. Run with -k, so that one level's
# failure leaves the others' results.
signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS)) own

signoff-ha_slice signoff-ha_order: signoff-%: $(FLOW_BUILD)/%/6_final.gds $(FLOW_BUILD)/views/%_slow.lib
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out $(FLOW_BUILD)/signoff/$* \
		> $(FLOW_BUILD)/signoff_$*.log 2>&1; status=$$?; tail -n 40 $(FLOW_BUILD)/signoff_$*.log; exit $$status

signoff-ha_top: $(FLOW_BUILD)/ha_top/6_final.gds
	signoff run signoff/ha_top.toml -j $(SIGNOFF_CORES) --out $(FLOW_BUILD)/signoff/ha_top \
		> $(FLOW_BUILD)/signoff_ha_top.log 2>&1; status=$$?; tail -n 40 $(FLOW_BUILD)/signoff_ha_top.log; exit $$status

# hand-off views of every level: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
handoff: $(addprefix views-,$(SIGNOFF_LEVELS))

# The top's IR feed points under the SoC bumps, from its final database. The
# file is committed, since every sign-off run of the top includes it.
bumps: $(FLOW_BUILD)/ha_top/6_final.odb
	openroad -exit -no_init -python scripts/bump_sources.py --odb $< --out signoff/ha_top_bumps.toml
