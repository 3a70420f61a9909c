# Murphi models of the destination and context protocol (make model)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_BUILD := build/model

# run name, model, deadlock detection mode, constants to flip (comma list)
MODEL_QUIESCE := QUIESCE_MODEL
MODEL_PASS := \
  messages:messages:stuck: \
  pipeline:pipeline:off: \
  messages_quiesce:messages:stuck:$(MODEL_QUIESCE) \
  messages_drain:messages:off:$(MODEL_QUIESCE),QUIESCE_HELD

# negative variants: name, model, constants to flip, threads (1 unless given),
# then the messages that count as caught
MODEL_FAIL := \
  pipeline_youngest:pipeline:YOUNGEST_ONLY \
  messages_youngest:messages:YOUNGEST_ONLY \
  pipeline_candidate:pipeline:WAIT_FOR_CANDIDATE \
  messages_quiesced_early:messages:$(MODEL_QUIESCE),QUIESCED_WITHOUT_LEFT \
  messages_intake_open:messages:$(MODEL_QUIESCE),INTAKE_IGNORES_QUIESCE \
  messages_drain_sweeper:messages:$(MODEL_QUIESCE),QUIESCE_HELD,SWEEPER_STOPS_UNDER_QUIESCE:$(MODEL_THREADS)

# any order or ownership check counts; negative runs use one thread so the first error repeats,
# except the drain run's, whose liveness is decided only after the whole state space
MODEL_CAUGHT := one walk per destination|one operation per destination in flight|destination word update lost|context written by a stale operation|connect request while a teardown|overtakes an older event|enqueue to an idle destination without a free context|for a destination that is not connecting|of an idle destination|for an idle destination|out of enqueue order|at most one context|every accepted enqueue has left|QUIESCED never falls|QUIESCED is reachable under QUIESCE

.PHONY: model model-tools

# Copies model/eru_$$base.m to $(MODEL_BUILD)/$$name.m with each boolean
# constant in $$flags inverted, and fails when a constant is not found once
MODEL_VARIANT = \
  cp model/eru_$$base.m $(MODEL_BUILD)/$$name.m; \
  for flag in $$(echo $$flags | tr , ' '); do \
    [ "$$(grep -c "^  $$flag : \(true\|false\);" $(MODEL_BUILD)/$$name.m)" = 1 ] \
      || { echo "model $$name: constant $$flag not found"; status=1; continue 2; }; \
    sed -i -e "/^  $$flag : /{s/true/FLIP/;s/false/true/;s/FLIP/false/}" $(MODEL_BUILD)/$$name.m; \
  done

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for entry in $(MODEL_PASS); do \
	  name=$$(echo $$entry | cut -d: -f1); base=$$(echo $$entry | cut -d: -f2); \
	  deadlock=$$(echo $$entry | cut -d: -f3); flags=$$(echo $$entry | cut -d: -f4); \
	  $(MODEL_VARIANT); \
	  $(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --pack-state off \
	    -o $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || { echo "model $$name: generation failed"; status=1; continue; }; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	    || { echo "model $$name: compile failed"; status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: PASS ($$states, $$seconds s wall)"; \
	  elif [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL (time limit $(MODEL_TIME_LIMIT) s)"; status=1; \
	  else \
	    echo "model $$name: FAIL (exit $$rc, see $(MODEL_BUILD)/$$name.log)"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1; status=1; \
	  fi; \
	done; \
	for entry in $(MODEL_FAIL); do \
	  name=$$(echo $$entry | cut -d: -f1); base=$$(echo $$entry | cut -d: -f2); flags=$$(echo $$entry | cut -d: -f3); \
	  threads=$$(echo $$entry | cut -d: -f4); threads=$${threads:-1}; \
	  $(MODEL_VARIANT); \
	  if cmp -s model/eru_$$base.m $(MODEL_BUILD)/$$name.m; then echo "model $$name: FAIL (variant not applied)"; status=1; continue; fi; \
	  $(RUMUR) --threads $$threads --deadlock-detection off --pack-state off \
	    -o $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || { echo "model $$name: generation failed"; status=1; continue; }; \
	  $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	    || { echo "model $$name: compile failed"; status=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; rc=$$?; \
	  caught=$$(grep -E -A2 'error trace for|property .* violated' $(MODEL_BUILD)/$$name.log | grep -E -o '$(MODEL_CAUGHT)' | head -1); \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && [ -n "$$caught" ]; then \
	    echo "model $$name: bug caught as expected ($$caught)"; \
	  else \
	    echo "model $$name: FAIL (negative case not caught, exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status
