# Read by the flow's own make after its Makefile. A stage whose key file in STAGE_KEYS is
# newer than the stage's database runs again, and every stage after it follows by date.
# The final report keeps a log, not a database, as its mark.
$(foreach stage,$(filter-out %.dry %.new,$(notdir $(wildcard $(STAGE_KEYS)/*))), \
  $(eval $(if $(filter 6_report,$(stage)),$(LOG_DIR)/6_report.log,$(RESULTS_DIR)/$(stage).odb): $(STAGE_KEYS)/$(stage)))
