# Murphi models of the invalidation, poison, refetch, install and sweep
# protocol.  make (target all) builds and runs both models; make mutants
# runs each model with one design rule set to its unsafe value and expects
# the checks to fail (or, for the two rules marked pass, to hold).

OUT      ?= ../build/model
RUMUR    ?= rumur
TIMEOUT  ?= 900
# Fixed, so that a caller's CC or CFLAGS cannot change them (no -march=native).
MODEL_CC     := cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
# The models end in a drained state; pipeline.m keeps its drained state
# moving, so the stuttering check finds a cycle model that stops by itself.
# Verifier threads (rumur's default is one a core)
THREADS  ?= 4
RFLAGS_messages := --deadlock-detection stuck --threads $(THREADS)
RFLAGS_pipeline := --deadlock-detection stuttering --threads $(THREADS)

RFLAGS_pipeline-strays := $(RFLAGS_pipeline)

# pipeline-strays is pipeline.m with a stray line (a line for a slot that is
# not waiting) and without the liveness check, which takes too long there.
MODELS := messages pipeline pipeline-strays

.PHONY: all run mutants clean $(MODELS:%=run-%)
.SECONDARY:

all: run

run: $(MODELS:%=run-%)

$(OUT)/%.c: %.m | $(OUT)
	@echo "== rumur $<"
	$(RUMUR) $(RFLAGS_$*) $< -o $@

$(OUT)/pipeline-strays.m: pipeline.m | $(OUT)
	sed -e 's/^\(  NSTRAY *: *\)[0-9]*;/\11;/' -e 's/^\(  CHECK_DRAIN *: *\)[a-z]*;/\1false;/' $< > $@

$(OUT)/pipeline-strays.c: $(OUT)/pipeline-strays.m
	@echo "== rumur $<"
	$(RUMUR) $(RFLAGS_pipeline-strays) $< -o $@

$(OUT)/%: $(OUT)/%.c
	@echo "== cc $@"
	$(MODEL_CC) $(MODEL_CFLAGS) $< -o $@

$(OUT):
	mkdir -p $@

# Run a verifier with a time limit; fail on any error, deadlock, liveness
# failure, cover that is never hit, or time-out.  Progress goes to the log,
# the summary and the state count to the terminal.
$(MODELS:%=run-%): run-%: $(OUT)/%
	@echo "== run $* (limit $(TIMEOUT) s, log $(OUT)/$*.log)"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(OUT)/$* > $(OUT)/$*.log 2>&1; rc=$$?; \
	end=$$(date +%s); \
	grep -E "cover .*(hit|not hit)" $(OUT)/$*.log | sed 's/^[[:space:]]*/   /'; \
	grep -A2 "error trace for the error" $(OUT)/$*.log | sed -n '3s/^[[:space:]]*/   error: /p'; \
	grep -E "^[[:space:]]*[0-9]+ states, " $(OUT)/$*.log | sed "s/^[[:space:]]*/   $*: /"; \
	echo "   $*: exit $$rc after $$((end - start)) s ($$($(RUMUR) --version))"; \
	if [ $$rc -eq 124 ]; then echo "   $*: TIME-OUT"; fi; \
	if [ $$rc -ne 0 ]; then echo "   $*: FAILED"; exit 1; fi; \
	if ! grep -q "No error found" $(OUT)/$*.log; then echo "   $*: FAILED"; exit 1; fi; \
	echo "   $*: passed"

# Each mutant is model:name:expect:CONST=value[,CONST=value].  fail: the
# checks must find an error; pass: the rule is not needed at this size.
# Mutants run on one thread, so that each finds the same (shortest) trace.
MUTANTS := \
  messages:queue-valid:fail:RULE_QUEUE_VALID=false \
  messages:perm-keep:fail:RULE_PERM=1 \
  messages:perm-clear:fail:RULE_PERM=2 \
  messages:max-and-late-drop:fail:RULE_RESTART_MAX=false,RULE_DROP_AT_POISON=false \
  messages:max:pass:RULE_RESTART_MAX=false \
  messages:late-drop:pass:RULE_DROP_AT_POISON=false \
  messages:sweep-first:fail:RULE_SWEEP_FIRST=false \
  pipeline:queue-valid:fail:RULE_QUEUE_VALID=false \
  pipeline:perm-keep:fail:RULE_PERM=1 \
  pipeline:perm-clear:fail:RULE_PERM=2 \
  pipeline:max-and-late-drop:fail:RULE_RESTART_MAX=false,RULE_DROP_AT_POISON=false \
  pipeline:max:pass:RULE_RESTART_MAX=false \
  pipeline:late-drop:pass:RULE_DROP_AT_POISON=false \
  pipeline:lookup-level2:fail:RULE_LOOKUP_LEVEL2=false \
  pipeline:squash-taken:fail:RULE_SQUASH_TAKEN=false \
  pipeline:no-generation:fail:RULE_GEN=false \
  pipeline:no-stray-drop:fail:RULE_STRAY_DROP=false,NSTRAY=1,CHECK_DRAIN=false

mutants: | $(OUT)
	@mkdir -p $(OUT)/mutants; bad=0; \
	for m in $(MUTANTS); do \
	  model=$${m%%:*}; rest=$${m#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  expect=$${rest%%:*}; sets=$${rest#*:}; expr=""; \
	  for kv in $$(echo $$sets | tr ',' ' '); do \
	    expr="$$expr;s/^\(  $${kv%%=*} *: *\)[a-z0-9]*;/\1$${kv#*=};/"; \
	  done; \
	  base=$(OUT)/mutants/$$model-$$name; \
	  sed -e "$${expr#;}" $$model.m > $$base.m; \
	  if cmp -s $$model.m $$base.m; then echo "$$model $$name: the change did not apply"; bad=1; continue; fi; \
	  if [ $$model = messages ]; then rf="$(RFLAGS_messages)"; else rf="$(RFLAGS_pipeline)"; fi; \
	  $(RUMUR) $$rf --threads 1 $$base.m -o $$base.c > /dev/null && \
	  $(MODEL_CC) $(MODEL_CFLAGS) $$base.c -o $$base || { bad=1; continue; }; \
	  timeout $(TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  why=$$(grep -A2 "error trace for the error" $$base.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  states=$$(grep -E "^[[:space:]]*[0-9]+ states, " $$base.log | awk '{print $$1}'); \
	  if [ $$rc -eq 124 ]; then got=timeout; elif grep -q "No error found" $$base.log; then got=pass; else got=fail; fi; \
	  echo "$$model $$name: expected $$expect, got $$got after $$states states $${why:+($$why)}"; \
	  [ "$$got" = "$$expect" ] || bad=1; \
	done; exit $$bad

clean:
	rm -rf $(OUT)

