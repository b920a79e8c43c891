FLOW_HOME ?= /opt/orfs/flow
PNR_EXE   ?= /usr/local/bin/laypnr

PNR_CORES ?= 6
PNR_CPUS  ?= $(shell n=$$(nproc); if [ $$n -ge 12 ]; then echo 6-11; else echo 0-$$((n - 1)); fi)
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# laypnr and openroad each read only their own databases, so layouts leave laypnr as DEF
PNR_RUN = taskset -c $(PNR_CPUS) $(PNR_EXE) -no_init -threads $(PNR_CORES) -exit
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -no_init -threads $(PNR_CORES) -exit

# scripts that each stage reads
lfe_stage_netlist = build/lfe_stage/synth/synth.v
lfe_stage_1_synth = $(ROOT)/flow/lfe_stage/config.mk
lfe_stage_2_1_floorplan = $(ROOT)/flow/scripts/clock_gates.tcl $(ROOT)/flow/scripts/pins.tcl \
                          $(ROOT)/flow/scripts/scan_swap.tcl
lfe_stage_2_2_floorplan_macro = $(ROOT)/flow/scripts/macros.tcl $(ROOT)/flow/scripts/blockages.tcl
lfe_stage_2_3_floorplan_tapcell = $(ROOT)/flow/scripts/tapcell.tcl
lfe_stage_2_4_floorplan_pdn = $(ROOT)/flow/scripts/pdn.tcl
lfe_stage_3_3_place_gp = $(ROOT)/flow/scripts/scan_stitch.tcl
lfe_stage_3_5_place_dp = $(ROOT)/flow/scripts/place_checks.tcl
lfe_stage_restarts = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                     3_3_place_gp 3_5_place_dp

include $(ROOT)/flow/keys.mk

# The calls of the flow's stages carry +, so that make -n runs the flow's own make as a dry
# run too and lists the stages that it would run.
# $(1) level
define pnr_level
pnr_levels  += $(1)
$(1)_pnr     = $(ROOT)/build/$(1)/pnr
$(1)_results = $$($(1)_pnr)/results/asap7/$(1)/base
$(1)_logs    = $$($(1)_pnr)/logs/asap7/$(1)/base
$(1)_flow    = taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/flow_keys.mk \
               DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$$($(1)_pnr) STAGE_KEYS=$$($(1)_pnr)/stamps \
               OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_CORES) \
               -o $$($(1)_results)/1_2_yosys.v -o $$($(1)_results)/1_2_yosys.sdc $$(call stage_key_old,$$($(1)_pnr)/stamps)

$(foreach stage,$($(1)_restarts),$(call pnr_restart,$(1),$(stage)))

# The flow runs with netlist and constraints marked old (make -o), so that it never
# synthesizes. Both are copied in when the key of its first stage changes, and the flow's
# generated objects are removed, such as the layout tool's technology file, whose list of
# cell abstracts follows the thresholds in use.
$$($(1)_pnr)/stamps/1_synth: $$($(1)_netlist) $(ROOT)/constraints/$(1).sdc
$$($(1)_pnr)/stamps/1_synth: private stage_key_command = mkdir -p $$($(1)_results) && \
  cp $(abspath $($(1)_netlist)) $$($(1)_results)/1_2_yosys.v && \
  cp $(ROOT)/constraints/$(1).sdc $$($(1)_results)/1_2_yosys.sdc && rm -rf $$($(1)_pnr)/objects

.PHONY: $(1)-place $(1)-placed $(1)-report $(1)-image
$(1)-place: $(foreach stage,$($(1)_restarts),$$($(1)_pnr)/stamps/$(stage))
	+$$($(1)_flow) place

# views of the placed design, and the flow's own complaints about the constraints
$(1)-placed: $(1)-place
	cd $$($(1)_results) && DESIGN=$(1) $(PNR_RUN) $(ROOT)/flow/scripts/write_views.tcl \
	  > $$($(1)_logs)/3_6_views.log 2>&1 || (tail -20 $$($(1)_logs)/3_6_views.log; false)
	@grep -h -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $$($(1)_logs)/1_synth.log \
	  $$($(1)_logs)/2_*.log $$($(1)_logs)/3_[1-5]_*.log; status=$$$$?; \
	if [ $$$$status -eq 0 ]; then echo "$(1): a constraint matches nothing"; exit 1; \
	elif [ $$$$status -ne 1 ]; then echo "$(1): the flow's logs cannot be read"; exit 1; fi
	ln -sf $$($(1)_results)/placed.def $(ROOT)/build/$(1)/placed.def
	ln -sf $$($(1)_results)/placed.v $(ROOT)/build/$(1)/placed.v

# figures for the run record, in a session that saves nothing
$(1)-report:
	$$($(1)_flow) command OR_ARGS="-exit $(ROOT)/flow/scripts/report_place.tcl" > $$($(1)_logs)/3_7_report.log 2>&1
	grep -E '^(worst slack|tns|core|cells|utilization|slvt)|overflow' $$($(1)_logs)/3_7_report.log

$(1)-image:
	cd $$($(1)_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_LEFS="$$($(1)_lefs)" \
	  IMAGE=$(ROOT)/build/$(1)/placed.png $(OPENROAD_RUN) $(ROOT)/flow/scripts/image.tcl
	convert $(ROOT)/build/$(1)/placed.png -colors 16 $(ROOT)/build/$(1)/placed.png
endef

# $(1) level, $(2) stage. The flow keeps a database after each stage and tracks by date
# only some of its hooks, so each stage has a key of the scripts that it reads and of the
# values that $(1)_$(2)_values names. A changed key makes the flow run that stage again
# with every stage after it (flow/flow_keys.mk), and every file of the keys is marked old
# for the flow, so that a new date alone reruns nothing.
pnr_restart_mark = $(if $(filter 1_synth,$(2)),$$($(1)_results)/1_2_yosys.v,$(if \
                     $(filter 6_report,$(2)),$$($(1)_logs)/6_report.log,$$($(1)_results)/$(2).odb))
define pnr_restart
$(call stage_key_file,$$($(1)_pnr)/stamps/$(2),$$($(1)_$(2)),$$($(1)_$(2)_values),,$(call pnr_restart_mark,$(1),$(2)))

endef

# links to the final layout under the names that sign-off reads, relative, so that a build
# folder moved or linked from elsewhere keeps them
pnr_links = $(foreach view,def gds v,ln -sfr $($(1)_results)/6_final.$(view) $($(1)_pnr)/final.$(view);)

# The links of every level laid out are made again before keys are adopted, because a
# build folder that was moved or linked from elsewhere may hold links to its old place.
.PHONY: pnr-links
pnr-links:
	$(foreach level,$(pnr_levels),$(if $(wildcard $($(level)_results)/6_final.def),$(call pnr_links,$(level))))
stage-keys-adopt: pnr-links

# GDS merge of level $(1) by the flow's own step, which runs only when the layout's DEF or
# files $(2) changed, because the flow's own rule merges again on every call
define pnr_gds
$(call stage_key,$$($(1)_results)/6_final.gds,$$($(1)_results)/6_final.def $(2))
$$($(1)_results)/6_final.gds:
	$$($(1)_flow) do-gds > $$($(1)_logs)/6_gds.log 2>&1 || (tail -20 $$($(1)_logs)/6_gds.log; false)
	test -s $$@
endef

$(eval $(call pnr_level,lfe_stage))

# The tree builder is bounded to 30 ps of skew, since it otherwise spends skew on timing,
# and its SLVT buffers aim at 55 ps of leaf slew.
lfe_stage_cts_args = -repair_clock_nets -max_skew 30 -max_slew 55 -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
lfe_stage_flow += CTS_ARGS='$(lfe_stage_cts_args)'

# floorplan and scan targets of the partition, and a damaged copy that the check must fail
.PHONY: lfe_stage-check lfe_stage-check-bad lfe_stage-ci
lfe_stage-check:
	cd $(lfe_stage_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONFIG=$(ROOT)/flow/lfe_stage/config.mk \
	  $(OPENROAD_RUN) $(ROOT)/flow/check_floorplan.tcl

# the check must fail on its own findings, not on a crash
lfe_stage-check-bad:
	cd $(lfe_stage_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONFIG=$(ROOT)/flow/lfe_stage/config.mk \
	  DAMAGE=$(ROOT)/tests/cases/lfe_stage_floorplan_bad.tcl $(OPENROAD_RUN) $(ROOT)/flow/check_floorplan.tcl \
	  > $(lfe_stage_logs)/check_bad.log 2>&1; status=$$?; grep '^floorplan check' $(lfe_stage_logs)/check_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^floorplan check: [0-9]* faults' $(lfe_stage_logs)/check_bad.log; then \
	    echo "lfe_stage: the floorplan check failed the damaged layout, as it must"; \
	  else echo "lfe_stage: the floorplan check did not find the damage"; false; fi

lfe_stage-ci: lfe_stage-placed
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk lfe_stage-check lfe_stage-check-bad

# clock tree, routing and the finished layout of the partition
lfe_stage_4_1_cts = $(ROOT)/flow/scripts/cts_prepare.tcl $(ROOT)/flow/scripts/cts_finish.tcl
lfe_stage_4_1_cts_values = lfe_stage_cts_args
lfe_stage_late_restarts = 4_1_cts
$(foreach stage,$(lfe_stage_late_restarts),$(eval $(call pnr_restart,lfe_stage,$(stage))))
lfe_stage_late_stamps = $(foreach stage,$(lfe_stage_late_restarts),$(lfe_stage_pnr)/stamps/$(stage))

.PHONY: lfe_stage-cts lfe_stage-grt lfe_stage-route lfe_stage-final lfe_stage-gds
lfe_stage-cts: lfe_stage-place $(lfe_stage_late_stamps)
	+$(lfe_stage_flow) cts

lfe_stage-grt: lfe_stage-cts
	+$(lfe_stage_flow) grt

lfe_stage-route: lfe_stage-grt
	+$(lfe_stage_flow) route

# The flow writes a routed database even where the router gave up with violations left, so
# the last count of its log is held to zero.
ROUTE_LOG ?= $(lfe_stage_logs)/5_2_route.log
.PHONY: lfe_stage-route-clean
lfe_stage-route-clean:
	@last=$$(grep -h 'Number of violations' $(ROUTE_LOG) | tail -1); \
	if [ -z "$$last" ]; then echo "lfe_stage: no violation count in $(ROUTE_LOG)"; exit 1; fi; \
	case "$$last" in *"violations = 0.") echo "lfe_stage: routed without violations";; \
	  *) echo "lfe_stage: the router left violations: $$last"; exit 1;; esac

# the flow's final report and DEF, then the GDS merge, under the names that sign-off reads
.PHONY: lfe_stage-final-report
lfe_stage-final-report: lfe_stage-route
	$(MAKE) --no-print-directory -f $(ROOT)/tools/flow.mk lfe_stage-route-clean
	+$(lfe_stage_flow) $(lfe_stage_logs)/6_report.log $(lfe_stage_results)/6_final.v $(lfe_stage_results)/6_final.sdc

$(eval $(call pnr_gds,lfe_stage))

lfe_stage-final: lfe_stage-final-report $(lfe_stage_results)/6_final.gds
	$(call pnr_links,lfe_stage)

lfe_stage-gds: lfe_stage-final

# figures of the routed partition for the run record
.PHONY: lfe_stage-route-report
lfe_stage-route-report:
	$(lfe_stage_flow) command OR_ARGS="-exit $(ROOT)/flow/scripts/report_route.tcl" > $(lfe_stage_logs)/6_8_report.log 2>&1
	@grep -E '^(worst slack|tns|core|cells|utilization|slvt|hold cells|clock)' $(lfe_stage_logs)/6_8_report.log
	@grep -h -E '^Total  |GRT-9011' $(lfe_stage_logs)/5_1_grt.log | head -2
	@grep -h 'Number of violations' $(lfe_stage_logs)/5_2_route.log | tail -1

# abstract and timing views, one corner a session, moved in together once all are written
lfe_stage_views = $(ROOT)/build/lfe_stage/views
lfe_stage_view_files = $(addprefix $(lfe_stage_views)/,lfe_stage.lef lfe_stage_slow.lib lfe_stage_typical.lib lfe_stage_fast.lib)
$(eval $(call stage_key,$(lfe_stage_view_files),$(lfe_stage_results)/6_final.odb $(ROOT)/flow/scripts/views.tcl \
  $(ROOT)/flow/scripts/trim_abstract.py $(ROOT)/constraints/lfe_stage.sdc $(lfe_stage_1_synth)))
$(lfe_stage_view_files) &:
	rm -rf $(lfe_stage_views)/new && mkdir -p $(lfe_stage_views)/new
	for corner in slow typical fast; do \
	  LFE_VIEWS=1 LFE_VIEW_CORNER=$$corner LFE_VIEW_DIR=$(lfe_stage_views)/new $(lfe_stage_flow) command \
	    OR_ARGS="-exit $(ROOT)/flow/scripts/views.tcl" > $(lfe_stage_logs)/6_9_views_$$corner.log 2>&1 \
	    || { tail -20 $(lfe_stage_logs)/6_9_views_$$corner.log; exit 1; }; \
	done
	python3 $(ROOT)/flow/scripts/trim_abstract.py $(lfe_stage_views)/new/lfe_stage.lef
	cd $(lfe_stage_views)/new && for view in $(notdir $(lfe_stage_view_files)); do \
	  test -s $$view || { echo "lfe_stage: no $$view written"; exit 1; }; done
	mv $(addprefix $(lfe_stage_views)/new/,$(notdir $(lfe_stage_view_files))) $(lfe_stage_views)/
	rmdir $(lfe_stage_views)/new

.PHONY: lfe_stage-views
lfe_stage-views: lfe_stage-final $(lfe_stage_view_files)
	ls -l $(lfe_stage_views)

.PHONY: lfe_stage-route-image
lfe_stage-route-image:
	cd $(lfe_stage_results) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IMAGE_LEFS="" IMAGE_DEF=6_final.def \
	  IMAGE=$(ROOT)/build/lfe_stage/routed.png $(OPENROAD_RUN) $(ROOT)/flow/scripts/image.tcl
	convert $(ROOT)/build/lfe_stage/routed.png -colors 16 $(ROOT)/build/lfe_stage/routed.png
