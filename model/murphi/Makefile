# Murphi models of the slice protocol, run by make model outside CI

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
TIMEOUT ?= 300
BUILD ?= ../../build/murphi

MESSAGES := slc_messages.m
PIPELINE := slc_pipeline.m

# Each run is a source file and the constants it overrides. The sizes and
# what each run leaves out are in the models document.
messages-access :=
messages-walk := FILL_EVICT_ENTRIES=1 COMMANDS=true DATA_LINES=1 IDS=1 PARTITION_PER_ID=false
messages-order := SETS=2 BEATS=2 FILL_EVICT_ENTRIES=1
pipeline-walk :=
pipeline-walk2 := FILL_EVICT_ENTRIES=2 IDS=1
pipeline-slots := WALKER=false OTHER_HITS=true

RUNS := messages-access messages-walk messages-order pipeline-walk pipeline-walk2 pipeline-slots

# Each counterexample puts back one rule as the plan first read, and must
# fail with the message given.
cx-entry-release := $(messages-order) KEEP_ENTRY_UNTIL_RESPONSE_LEAVES=false
cx-entry-release.expect := responses of one ID leave out of acceptance order
cx-install-hold := HOLD_SET_UNTIL_INSTALL=false
cx-install-hold.expect := install finds its way taken by another line
cx-write-order := ORDER_WRITES_OF_A_LINE=false
cx-write-order.expect := invariant "no write is lost" failed
cx-walk-evict := $(messages-walk) WALK_ONE_DIRTY_LINE_AT_A_TIME=false
cx-walk-evict.expect := walk step has more dirty lines than evict entries
cx-activate-walking := $(messages-walk) ACTIVATE_NEEDS_IDLE_PARTITION=false
cx-activate-walking.expect := invariant "free ways hold no valid line" failed
cx-late-decision := $(pipeline-walk2) ONE_CYCLE_DECISION=false
cx-late-decision.expect := a request reaches the walked set during its walk step
cx-slot-starvation := $(pipeline-slots) MEMORY_TAKES_FREE_PAIR=false
cx-slot-starvation.expect := read data waits too long for R slots
cx-slot-starvation.threads := 0
cx-entry-credits := RESERVE_ENTRIES_AT_ISSUE=false
cx-entry-credits.expect := bank has no

MESSAGES_CX := cx-entry-release cx-install-hold cx-write-order cx-walk-evict cx-activate-walking
PIPELINE_CX := cx-late-decision cx-slot-starvation cx-entry-credits

.PHONY: model counterexamples clean $(RUNS) $(MESSAGES_CX) $(PIPELINE_CX)

model: $(RUNS)

counterexamples: $(MESSAGES_CX) $(PIPELINE_CX)

# generate, compile and configure one run: $(call build,NAME,SOURCE,SETTINGS,THREADS)
define build
	@command -v $(RUMUR) >/dev/null || { echo "$(1): $(RUMUR) not found"; exit 1; }
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\( *$$name\) : [^;]*;/\1 : $$value;/" $(BUILD)/$(1).m; \
	  grep -q "^ *$$name : $$value;" $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(4) --counterexample-trace full --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A run passes only when the verifier exits 0 within the time limit and
# says it found no error.
define check
	$(call build,$(1),$(2),$(3),0)
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	  echo "$(1): FAIL ($(BUILD)/$(1).log)"; grep -v thread $(BUILD)/$(1).log | grep -A2 'error trace for' | tail -2; exit 1; fi; \
	echo "$(1): pass, $$states wall $$((end - start)) s"
endef

# A counterexample run passes only when the verifier fails with the expected
# message. One thread gives the shortest trace and the same one every time,
# and the slot run needs all of them to finish in time.
define expect_failure
	$(call build,$(1),$(2),$(3),$(5))
	@timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$(1): FAIL, no counterexample"; exit 1; fi; \
	grep -qF '$(4)' $(BUILD)/$(1).log || { echo "$(1): FAIL, other error ($(BUILD)/$(1).log)"; exit 1; }; \
	grep -E '^(Startstate|Rule) ' $(BUILD)/$(1).log | sed 's/ fired\.$$//' > $(BUILD)/$(1).trace; \
	echo "$(1): counterexample, $$(wc -l < $(BUILD)/$(1).trace) steps in $(BUILD)/$(1).trace"
endef

messages-access messages-walk messages-order:
	$(call check,$@,$(MESSAGES),$($@))

pipeline-walk pipeline-walk2 pipeline-slots:
	$(call check,$@,$(PIPELINE),$($@))

$(MESSAGES_CX):
	$(call expect_failure,$@,$(MESSAGES),$($@),$($@.expect),$(or $($@.threads),1))

$(PIPELINE_CX):
	$(call expect_failure,$@,$(PIPELINE),$($@),$($@.expect),$(or $($@.threads),1))

clean:
	rm -rf $(BUILD)
