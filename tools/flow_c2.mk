# Revision C2: the metal-only functional change of the partition on C0's routed partition,
# and the REVISION change of the top on C1's routed top. tools/flow_c0.mk, tools/flow_c1.mk,
# eco/c1.mk and eco/c2.mk must be included first. The logic patch comes from the two
# synthesized netlists of each level, is mapped onto spare kinds by synthesis, and is wired
# from spare cells of the routed base with the router's incremental modes only.

c2_kit_libs = $(FLOW_HOME)/platforms/asap7/lib/NLDM
c2_stage_liberty = '$(c2_kit_libs)/asap7sc7p5t_*_RVT_SS_*' '$(c2_kit_libs)/asap7sc7p5t_*_LVT_SS_*' \
                   $(c2_kit_libs)/fakeram7_128x64.lib $(c2_kit_libs)/fakeram_256x128.lib

# partition
c2_stage         = $(ROOT)/build/lfe_stage_c2
c2_stage_eco     = $(c2_stage)/eco
c2_stage_start   = $(c2_stage_eco)/start
c2_stage_pnr     = $(c2_stage_eco)/pnr
c2_stage_results = $(c2_stage_pnr)/results/asap7/lfe_stage_c2/base
c2_stage_logs    = $(c2_stage_pnr)/logs/asap7/lfe_stage_c2/base
c2_stage_reports = $(c2_stage_pnr)/reports/asap7/lfe_stage_c2/base
c2_stage_views   = $(c2_stage)/views
c2_stage_flow    = taskset -c $(ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(ROOT)/flow/lfe_stage_c2/config.mk WORK_HOME=$(c2_stage_pnr) \
                   OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_CORES)

# C0's routed partition, copied so that a rebuild of C0 changes neither the ECO nor the
# start that its frozen check compares with
$(c2_stage_start)/6_final.odb: $(lfe_stage_c0_results)/6_final.odb
	mkdir -p $(@D)
	cp $(addprefix $(lfe_stage_c0_results)/6_final.,def spef v sdc) $(@D)/
	cp $< $@

# logic patch of C2's synthesis against C0's, over the cells that the routed base still has
$(c2_stage_eco)/patch.json: $(ROOT)/build/lfe_stage_c0/synth/synth.v $(ROOT)/build/lfe_stage_c2/synth/synth.v \
                            $(c2_stage_start)/6_final.odb $(ROOT)/scripts/logic_patch.py $(ROOT)/scripts/netlist_difference.py
	mkdir -p $(@D)
	python3 $(ROOT)/scripts/logic_patch.py --old $(ROOT)/build/lfe_stage_c0/synth/synth.v \
	  --new $(ROOT)/build/lfe_stage_c2/synth/synth.v --base $(c2_stage_start)/6_final.v --liberty $(c2_stage_liberty) \
	  --def $(c2_stage_start)/6_final.def --rounds 16 --prefix c2_patch --verilog $(c2_stage_eco)/patch.v \
	  --json $@.new > $(c2_stage_eco)/patch.log 2>&1 \
	  || { tail -20 $(c2_stage_eco)/patch.log; exit 1; }
	mv $@.new $@
	cat $(c2_stage_eco)/patch.log

# the patch mapped onto the spare kinds, and the layout ECO's plan
$(c2_stage_eco)/patch_mapped.v: $(c2_stage_eco)/patch.json $(ROOT)/tools/patch_map.tcl
	gatesyn $(ROOT)/tools/patch_map.tcl c2_patch $(c2_stage_eco)/patch.v $@.new > $(c2_stage_eco)/patch_map.log 2>&1 \
	  || { tail -20 $(c2_stage_eco)/patch_map.log; exit 1; }
	mv $@.new $@
	grep -E '^ +[0-9]+ +[0-9.]+ +(cells|[A-Z])' $(c2_stage_eco)/patch_map.log

$(c2_stage_eco)/patch.tcl: $(c2_stage_eco)/patch_mapped.v $(ROOT)/scripts/spare_plan.py
	python3 $(ROOT)/scripts/spare_plan.py $(c2_stage_eco)/patch.json $< --tcl $@.new
	mv $@.new $@

$(c2_stage_results)/6_final.odb: $(c2_stage_start)/6_final.odb $(c2_stage_eco)/patch.tcl $(ROOT)/flow/eco/spare_logic.tcl \
                                 $(ROOT)/constraints/lfe_stage_c2.sdc $(ROOT)/flow/lfe_stage_c2/config.mk
	rm -f $(addprefix $(@D)/6_final.,odb def v spef gds)
	mkdir -p $(@D) $(c2_stage_logs) $(c2_stage_reports)
	ECO_START=$< ECO_PLAN=$(c2_stage_eco)/patch.tcl ECO_PREFIX=c2 ECO_NET_SPAN=24 ECO_SLEW_LIMIT=80 ECO_SLEW_PER_UM=2.8 \
	  ECO_START_SPEF=$(c2_stage_start)/6_final.spef ECO_SDC=$(ROOT)/constraints/lfe_stage_c2.sdc \
	  $(c2_stage_flow) command OR_ARGS="-exit $(ROOT)/flow/eco/spare_logic.tcl" \
	  > $(c2_stage_logs)/6_eco.log 2>&1 || (tail -30 $(c2_stage_logs)/6_eco.log; rm -f $@; false)
	cp $(c2_stage_start)/6_final.sdc $(@D)/6_final.sdc
	@grep '^eco c2' $(c2_stage_logs)/6_eco.log

$(c2_stage_results)/6_final.gds: $(c2_stage_results)/6_final.odb
	$(c2_stage_flow) do-gds > $(c2_stage_logs)/6_gds.log 2>&1 || (tail -20 $(c2_stage_logs)/6_gds.log; false)
	test -s $@

# abstract and timing views, one corner a session
$(c2_stage_views)/lfe_stage_slow.lib: $(c2_stage_results)/6_final.gds $(ROOT)/flow/scripts/views.tcl \
                                      $(ROOT)/flow/scripts/trim_abstract.py
	rm -rf $(c2_stage_views)/new && mkdir -p $(c2_stage_views)/new
	for corner in slow typical fast; do \
	  LFE_VIEWS=1 LFE_VIEW_CORNER=$$corner LFE_VIEW_DIR=$(c2_stage_views)/new $(c2_stage_flow) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/views.tcl" > $(c2_stage_logs)/6_9_views_$$corner.log 2>&1 \
	    || { tail -20 $(c2_stage_logs)/6_9_views_$$corner.log; exit 1; }; \
	done
	python3 $(ROOT)/flow/scripts/trim_abstract.py $(c2_stage_views)/new/lfe_stage.lef
	for view in lfe_stage.lef lfe_stage_typical.lib lfe_stage_fast.lib lfe_stage_slow.lib; do \
	  test -s $(c2_stage_views)/new/$$view || { echo "lfe_stage C2: no $$view written"; exit 1; }; \
	  cp $(c2_stage_views)/new/$$view $(c2_stage_views)/$$view; \
	done
	rm -rf $(c2_stage_views)/new
	ls -l $(c2_stage_views)

.PHONY: c2-stage-patch lfe_stage_c2-eco lfe_stage_c2-views
c2-stage-patch: $(c2_stage_eco)/patch.tcl
lfe_stage_c2-eco: $(c2_stage_results)/6_final.gds
lfe_stage_c2-views: $(c2_stage_views)/lfe_stage_slow.lib
