FLAT_DIR := build/flat

# inputs from the sign-off runs of both levels (FLAT_LEVEL = tile times the tile alone on its own SDC)
FLAT_LEVEL ?= top
FLAT_TILE_NETLIST ?= build/signoff/mscg_tile/layout/final.v
FLAT_TILE_SPEF_SLOW ?= build/signoff/mscg_tile/parasitics/SS.spef
FLAT_TILE_SPEF_FAST ?= build/signoff/mscg_tile/parasitics/FF.spef
FLAT_TILE_SPEF_TYPICAL ?= build/signoff/mscg_tile/parasitics/TT.spef
FLAT_TOP_NETLIST ?= build/signoff/yapok_mscg/layout/final.v
FLAT_TOP_SPEF_SLOW ?= build/signoff/yapok_mscg/parasitics/SS.spef
FLAT_TOP_SPEF_FAST ?= build/signoff/yapok_mscg/parasitics/FF.spef
FLAT_TOP_SPEF_TYPICAL ?= build/signoff/yapok_mscg/parasitics/TT.spef

# the specification's clock limits in ps
FLAT_INSERTION_LIMITS ?= core_clk 595 fab_clk 350
FLAT_SKEW_LIMITS ?= core_clk 100

# threads and seconds for each session
FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 1800

.PHONY: check-flat check-clocks clock-figures check-flat-slew

uppercase = $(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1))))

# one sta session: corner, mode, script, log (timeout stops it with status 124)
define flat_session
FLAT_LEVEL=$(FLAT_LEVEL) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(call uppercase,$(1))) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call uppercase,$(1))) \
  FLAT_INSERTION_LIMITS="$(FLAT_INSERTION_LIMITS)" FLAT_SKEW_LIMITS="$(FLAT_SKEW_LIMITS)" \
  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -exit -threads $(FLAT_THREADS) $(3) > $(4) 2>&1 \
  || { echo "sta exited with status $$?" >> $(4); status=1; }
endef

# Both levels' final netlists and parasitics, linked flat, in one session for each corner and
# mode. Every session runs, and the check fails if any of them stops or finds negative slack.
check-flat:
	@command -v sta > /dev/null || { echo "sta not found" >&2; exit 1; }
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/{slow,fast}_{func,shift}.log
	status=0; \
	$(call flat_session,slow,func,scripts/flat_timing.tcl,$(FLAT_DIR)/slow_func.log) ; \
	$(call flat_session,slow,shift,scripts/flat_timing.tcl,$(FLAT_DIR)/slow_shift.log) ; \
	$(call flat_session,fast,func,scripts/flat_timing.tcl,$(FLAT_DIR)/fast_func.log) ; \
	$(call flat_session,fast,shift,scripts/flat_timing.tcl,$(FLAT_DIR)/fast_shift.log) ; \
	for session in slow_func slow_shift fast_func fast_shift; do \
	  echo "== $(FLAT_DIR)/$$session.log"; \
	  grep -v '^Warning 1212' $(FLAT_DIR)/$$session.log || true; \
	done; \
	echo "== summary"; \
	for session in slow_func slow_shift fast_func fast_shift; do \
	  log=$(FLAT_DIR)/$$session.log; \
	  grep -h '^flat ' $$log || { \
	    echo "flat $$session: stopped with no result, FAIL"; \
	    echo "  $$(grep -m 1 '^Error' $$log || tail -n 1 $$log)"; \
	    status=1; }; \
	done; \
	exit $$status

# insertion delay and skew, from the slow corner in functional mode
check-clocks:
	@command -v sta > /dev/null || { echo "sta not found" >&2; exit 1; }
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/clocks.log
	status=0; \
	$(call flat_session,slow,func,scripts/clock_tree.tcl,$(FLAT_DIR)/clocks.log) ; \
	grep -v '^Warning 1212' $(FLAT_DIR)/clocks.log || true; \
	exit $$status

# The same figures at every corner, for the integration notes. Only the slow corner's are held to
# the limits, by check-clocks.
clock-figures:
	@command -v sta > /dev/null || { echo "sta not found" >&2; exit 1; }
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/clocks_{slow,typical,fast}.log
	status=0; \
	$(call flat_session,slow,func,scripts/clock_tree.tcl,$(FLAT_DIR)/clocks_slow.log) ; \
	$(call flat_session,typical,func,scripts/clock_tree.tcl,$(FLAT_DIR)/clocks_typical.log) ; \
	$(call flat_session,fast,func,scripts/clock_tree.tcl,$(FLAT_DIR)/clocks_fast.log) ; \
	for corner in slow typical fast; do \
	  echo "== $$corner"; \
	  grep -v '^Warning 1212' $(FLAT_DIR)/clocks_$$corner.log || true; \
	done; \
	exit $$status

# transition limits of every cell of both levels, at the slow and the fast corner
check-flat-slew:
	@command -v sta > /dev/null || { echo "sta not found" >&2; exit 1; }
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/slew_{slow,fast}.log
	status=0; \
	$(call flat_session,slow,func,scripts/flat_slew.tcl,$(FLAT_DIR)/slew_slow.log) ; \
	$(call flat_session,fast,func,scripts/flat_slew.tcl,$(FLAT_DIR)/slew_fast.log) ; \
	for corner in slow fast; do \
	  echo "== $$corner"; \
	  grep -v '^Warning 1212' $(FLAT_DIR)/slew_$$corner.log || true; \
	  grep -q '^flat slew .* pass$$' $(FLAT_DIR)/slew_$$corner.log || status=1; \
	done; \
	exit $$status
