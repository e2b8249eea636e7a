# Testbench runs in Poppy; tb/run.sh passes the sources and the runs.
BUILD     ?= build/bench/simulator
PERIOD_NS ?= 1.0
SEED      ?= 1

.PHONY: bench-simulator
bench-simulator:
	@mkdir -p $(BUILD)
	@echo "$(RUNS)" | tr ';' '\n' | while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  log=$(BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim --cache $(BUILD)/cache --build-threads 4 --threads 1 --seed $(SEED) \
	    --top woodrush_psd_tb $(SOURCES) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  took=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; else verdict=FAIL; fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$verdict $$took "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $(BUILD)/verdicts.txt
	@! grep -q ' FAIL ' $(BUILD)/verdicts.txt
