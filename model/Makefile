BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --colour off

# one thread gives the same shortest trace on every run
CASE_FLAGS := --threads 1 --deadlock-detection off --colour off

MODELS := buffet_msg buffet_pipe

# counterexamples, each a model with switches set and the error it must report
CASES := early_restart span_capacity stall_beyond_capacity read_wins no_bypass send_drops_credit

early_restart_MODEL := buffet_msg
early_restart_SET := EARLY_RESTART=true
early_restart_EXPECT := invariant "credits conserved" failed

span_capacity_MODEL := buffet_msg
span_capacity_SET := SPLIT_SHRINKS=false ROUND_TO_ROWS=false
span_capacity_EXPECT := shrink beyond capacity

stall_beyond_capacity_MODEL := buffet_msg
stall_beyond_capacity_SET := CAPACITY_SHORT=1 STALL_BEYOND_CAPACITY=true
stall_beyond_capacity_EXPECT := liveness property "run completes" violated

read_wins_MODEL := buffet_pipe
read_wins_SET := WRITE_WINS=false
read_wins_EXPECT := fill arrived at a full write buffer

no_bypass_MODEL := buffet_pipe
no_bypass_SET := BYPASS=false
no_bypass_EXPECT := read of a free word

send_drops_credit_MODEL := buffet_pipe
send_drops_credit_SET := SEND_DROPS_CREDIT=true
send_drops_credit_EXPECT := invariant "credits conserved" failed

.PHONY: all check cases clean $(MODELS:%=run-%) $(CASES:%=case-%)
.DELETE_ON_ERROR:
.SECONDARY:

all: check cases

check: $(MODELS:%=run-%)

cases: $(CASES:%=case-%)

$(BUILD):
	mkdir -p $@

# generated verifiers

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/case_%.m: $(MODELS:%=%.m) Makefile | $(BUILD)
	cp $($*_MODEL).m $@
	for setting in $($*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name : [^;]*;" $@ || { echo "no constant $$name in $($*_MODEL).m"; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $@; \
	done

$(BUILD)/case_%.c: $(BUILD)/case_%.m
	$(RUMUR) $(CASE_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -mcx16 -o $@ $< -lpthread

# runs

$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$*.log || true; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: no error found"; \
	else \
	  echo "$*: FAILED with exit status $$status, see $(BUILD)/$*.log"; \
	  exit 1; \
	fi

# a case passes only when the verifier stops on its expected error
$(CASES:%=case-%): case-%: $(BUILD)/case_%.verifier
	@status=0; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/case_$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -qF '$($*_EXPECT)' $(BUILD)/case_$*.log; then \
	  echo 'case $*: reports $($*_EXPECT), as expected'; \
	else \
	  echo 'case $*: FAILED, expected $($*_EXPECT),' "exit status $$status, see $(BUILD)/case_$*.log"; \
	  exit 1; \
	fi

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) $(MODELS:%=$(BUILD)/%.log)
	rm -f $(CASES:%=$(BUILD)/case_%.m) $(CASES:%=$(BUILD)/case_%.c)
	rm -f $(CASES:%=$(BUILD)/case_%.verifier) $(CASES:%=$(BUILD)/case_%.log)
