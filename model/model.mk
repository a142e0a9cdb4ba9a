# Protocol models and the reference model's tests

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_FAIL_THREADS ?= 1
MODEL_TIME_LIMIT ?= 300
PYTHON ?= python3

# name, source, constants changed (NAME=VALUE joined by +), and either pass or
# words (joined by ,) of which the expected counterexample's property holds one.
# Runs that must fail search on one thread, breadth first, so that their trace
# is the shortest and the same on every run.
MODEL_RUNS ?= \
  credit:credit:-:pass \
  credit_liveness:credit:CHECK_LIVENESS=true+UP_DEPTH=1:pass \
  credit_freed_only:credit:RESYNC_FREED_ONLY=true:behind,over-committed,beyond \
  credit_no_wait:credit:ECHO_WAIT=false:ahead,behind,over-committed \
  credit_id_cleared:credit:ECHO_WAIT=false+RESYNC_ID=true:ahead,behind,over-committed \
  credit_wait_unanswered:credit:WAIT_COVERS_ANSWER=false:jumped,ahead,behind,over-committed \
  arbiter:arbiter:-:pass \
  arbiter_credit_at_accept:arbiter:CREDIT_AT_ACCEPT=true:output,zero \
  arbiter_unready_request:arbiter:REQUEST_WHEN_READY=false:starved

.PHONY: model model-murphi model-python

model: model-murphi model-python

model-murphi:
	@command -v rumur >/dev/null || { echo "model: rumur not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  switch=$${rest%%:*}; expect=$${rest#*:}; \
	  model=$(MODEL_BUILD)/$$name.m; \
	  cp $(MODEL_DIR)/$$source.m $$model; \
	  for setting in $$(echo $$switch | tr + ' '); do \
	    [ "$$setting" = "-" ] && continue; \
	    sed -i -E "s/^( *$${setting%%=*}): *[^;]*;/\1: $${setting#*=};/" $$model; \
	    grep -Eq "^ *$${setting%%=*}: $${setting#*=};" $$model || { echo "model: $$name: constant $$setting not set"; exit 1; }; \
	  done; \
	  threads=$(MODEL_THREADS); [ $$expect = pass ] || threads=$(MODEL_FAIL_THREADS); \
	  rumur --quiet --threads $$threads --deadlock-detection off --colour off \
	    --output $(MODEL_BUILD)/$$name.c $$model || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  rc=0; timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$$name.log | tail -1 || true); \
	  found=$$(grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//; s/^.*[0-9]: //' || true); \
	  if [ $$rc -eq 124 ]; then \
	    verdict=FAIL; detail="time limit of $(MODEL_TIME_LIMIT) s reached"; \
	  elif [ $$expect = pass ] && [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    verdict=PASS; detail="no error found"; \
	  elif [ $$expect != pass ] && [ $$rc -ne 0 ] && echo "$$found" | grep -Eq "$$(echo $$expect | tr , '|')"; then \
	    verdict=PASS; detail="counterexample as expected: $$found"; \
	  else \
	    verdict=FAIL; detail="exit $$rc, expected $$expect: $$found"; \
	  fi; \
	  echo "MODEL $$name $$verdict $${seconds}s $$states ($$detail)"; \
	  [ $$verdict = PASS ] || status=1; \
	done; \
	exit $$status

model-python:
	cd $(MODEL_DIR) && $(PYTHON) -m unittest test_model
