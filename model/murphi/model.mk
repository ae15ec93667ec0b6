# Murphi models of the ordering rules, checked with rumur

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := dsb_msg dsb_pipe
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads 4 --pack-state off --colour off --deadlock-detection stuttering

.PHONY: model

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' '); \
	  if [ $$result -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: pass in $$seconds s,$$states"; \
	  elif [ $$result -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_BUILD)/$$name.log"; \
	    grep -E 'Assertion failed|" failed|deadlock|not hit' $(MODEL_BUILD)/$$name.log | head -5; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
