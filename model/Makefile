# Reference model checks, run outside CI: make -C model model

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc

# Each variant turns one decision of the merge the other way and must fail,
# with an order violation (order) or a port that can no longer drain (drain).
VARIANTS := \
	block_order_markers:order:HOLD_MARKERS=false \
	no_sequence_compare:order:SEQUENCE_COMPARE=false \
	odd_periods:order:EVEN_PERIODS=false \
	no_flush_on_break:order:FLUSH_ON_BREAK=false \
	markers_in_hunt:order:MARKERS_IN_SYNC_ONLY=false \
	held_marker_after_break:order:RELEASE_HELD_ON_BREAK=true \
	keep_older_marker:drain:DISCARD_BEHIND=false+PACKETS=3

.PHONY: model merge variants test cases

model: merge variants

merge:
	mkdir -p $(BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(THREADS) merge.m --output $(BUILD)/merge.c
	$(CC) -O2 -mcx16 -o $(BUILD)/merge $(BUILD)/merge.c -lpthread
	$(BUILD)/merge > $(BUILD)/merge.log 2>&1 || (tail -40 $(BUILD)/merge.log; false)
	grep -A2 "^Status" -m1 $(BUILD)/merge.log
	tail -2 $(BUILD)/merge.log
	grep -q "No error found" $(BUILD)/merge.log

variants:
	mkdir -p $(BUILD)
	@for variant in $(VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; kind=$${rest%%:*}; settings=$${rest#*:}; \
	  cp merge.m $(BUILD)/$$name.m; \
	  for setting in $$(echo $$settings | tr + ' '); do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$key: [a-z0-9]*;/  $$key: $$value;/" $(BUILD)/$$name.m; \
	    grep -q "^  $$key: $$value;" $(BUILD)/$$name.m || exit 1; \
	  done; \
	  message="packet delivered ahead of an older one"; \
	  if [ $$kind = drain ]; then message='liveness property "port can always drain" violated'; fi; \
	  $(RUMUR) --deadlock-detection stuck --threads $(THREADS) $(BUILD)/$$name.m --output $(BUILD)/$$name.c > /dev/null 2>&1 || exit 1; \
	  $(CC) -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "$$message" $(BUILD)/$$name.log || { echo "$$name: unexpected failure"; exit 1; }; \
	  echo "$$name: counterexample found as expected"; \
	done

test:
	python3 -m pytest -q -p no:cacheprovider test_pcs_model.py

cases:
	cd .. && python3 model/make_lane_cases.py
