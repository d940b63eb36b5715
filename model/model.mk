# Protocol models, checked with rumur (make model)

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT ?= build/model
MODEL_THREADS ?= 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# name, source, deadlock mode, constant overrides
MODEL_RUNS := \
  messages:dispatch_messages:stuck: \
  messages_fault1:dispatch_messages:stuck:FAULT=1 \
  messages_fault2:dispatch_messages:stuck:FAULT=2 \
  messages_fault3:dispatch_messages:stuck:FAULT=3 \
  messages_ring2:dispatch_messages:stuck:RING=2 \
  pipeline:grant_pipeline:off: \
  pipeline_fault1:grant_pipeline:off:FAULT=1 \
  pipeline_fault2:grant_pipeline:off:FAULT=2 \
  pipeline_fault3:grant_pipeline:off:FAULT=3

# The two plain runs must pass. Every variant must fail, which shows that
# the check it aims at can fire.
.PHONY: model
model:
	@mkdir -p $(MODEL_OUT)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; \
	  src=$${rest%%:*}; rest=$${rest#*:}; \
	  deadlock=$${rest%%:*}; override=$${rest#*:}; \
	  model=$(MODEL_OUT)/$$name.m; \
	  cp $(MODEL_SRC)/$$src.m $$model; \
	  if [ -n "$$override" ]; then \
	    sed -i "s/^  $${override%%=*}: [0-9]*;/  $${override%%=*}: $${override#*=};/" $$model; \
	  fi; \
	  rumur --quiet --deadlock-detection $$deadlock --threads $(MODEL_THREADS) \
	    --output $(MODEL_OUT)/$$name.c $$model || exit 1; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_OUT)/$$name $(MODEL_OUT)/$$name.c -lpthread || exit 1; \
	  $(MODEL_OUT)/$$name > $(MODEL_OUT)/$$name.log 2>&1; rc=$$?; \
	  figures=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*//'); \
	  case $$name in \
	    messages|pipeline) want=pass ;; \
	    *) want=fail ;; \
	  esac; \
	  if [ $$rc -eq 0 ]; then got=pass; else got=fail; fi; \
	  if [ $$got = $$want ]; then verdict=ok; else verdict=WRONG; status=1; fi; \
	  printf '%-18s %-5s (expected %-4s) %-5s %s\n' $$name $$got $$want $$verdict "$$figures"; \
	  if [ $$got = fail ]; then \
	    grep -m1 -E 'Assertion failed|Invariant|deadlock' $(MODEL_OUT)/$$name.log | sed 's/^[[:space:]]*/                   /'; \
	  fi; \
	done; \
	exit $$status
