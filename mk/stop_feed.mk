# ============================================================================
# stop_feed.mk  Static drop of the top's feed into each stop's supply pins
# ============================================================================

.PHONY: check-stop-feed test-stop-feed

STOP_FEED        := build/checks/stop_feed
STOP_FEED_TOP    ?= build/ostracod_arb
# The stop's power from its own whole sign-off run, as recorded
STOP_FEED_POWER   = $(shell awk -F, '$$1 == "ring_stop" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)
STOP_FEED_SHARE   = $(shell awk -F'=' '/^ir_drop_pct/ { gsub(/[ \t]|\#.*/, "", $$2); print $$2 }' signoff/ostracod_arb.limits.toml)

check-stop-feed test-stop-feed: THREADS := 2

# $(call stop_feed,DB,REPORT,LOG)
stop_feed = export STOP_FEED_DB=$(1) STOP_FEED_POWER_MW='$(STOP_FEED_POWER)' STOP_FEED_SHARE_PCT='$(STOP_FEED_SHARE)' \
              STOP_FEED_OUT=$(2); $(call layout,scripts/check_stop_feed.tcl,$(3))

check-stop-feed:
	@mkdir -p $(STOP_FEED)
	@rm -f $(STOP_FEED)/report.txt
	@$(call stop_feed,$(STOP_FEED_TOP)/final.odb,$(STOP_FEED)/report.txt,$(STOP_FEED)/check.log); \
	  cat $(STOP_FEED)/report.txt

# The check must pass on the top and fail on a copy with u_stop3's VDD fed by
# one via array
test-stop-feed:
	@mkdir -p $(STOP_FEED)/test
	@export STOP_FEED_DB=$(STOP_FEED_TOP)/final.odb STOP_FEED_BAD=$(STOP_FEED)/test/bad.odb; \
	  $(call layout,tests/stop_feed/bad_input.tcl,$(STOP_FEED)/test/bad.log)
	@if ( $(call stop_feed,$(STOP_FEED)/test/bad.odb,$(STOP_FEED)/test/bad.txt,$(STOP_FEED)/test/check_bad.log) ) >/dev/null 2>&1; then \
	  echo "FAIL  test-stop-feed: the check passed a top with u_stop3's VDD fed by one via array"; exit 1; fi
	@grep -q '^FAIL  u_stop3/VDD' $(STOP_FEED)/test/bad.txt || { echo "FAIL  test-stop-feed: u_stop3/VDD not failed"; exit 1; }
	@echo "PASS  test-stop-feed: the copy fails on $$(grep -c '^FAIL' $(STOP_FEED)/test/bad.txt) item(s), u_stop3/VDD among them"
