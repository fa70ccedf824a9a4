# ==============================================================================
# handoff.mk : stand-alone hand-off SDC and its check
# ==============================================================================

.PHONY: handoff-sdc handoff-check

HANDOFF_TILE_MODES := func shift capture
HANDOFF_TOP_MODES  := func shift bist capture
HANDOFF_CORNERS    := SS TT FF
HANDOFF_JOBS       := 8
HANDOFF_OPENROAD   := openroad -exit -no_init -no_splash -threads 4

HANDOFF_GROUPS := $(foreach mode,$(HANDOFF_TILE_MODES),tile_$(mode)) \
                  $(foreach mode,$(HANDOFF_TOP_MODES),top_$(mode))
HANDOFF_RUNS   := $(foreach group,$(HANDOFF_GROUPS),$(foreach corner,$(HANDOFF_CORNERS),$(group)_$(corner)))
HANDOFF_LEVELS := $(sort $(foreach group,$(HANDOFF_GROUPS),$(firstword $(subst _, ,$(group)))))

# ==============================================================================
# SDC
# ==============================================================================
# Each mode's SDC with the reference registers written out, one session a
# corner, from the final databases that make handoff reads
HANDOFF_SDC := $(BUILD)/handoff_sdc

# Three corners of one level and mode in one file: $(1) the file without its
# corner. Lines that differ between the corners must be comments, and each
# names its corner, so all three are kept. The banner takes the joint name.
join_corners = awk -v name=$$(basename $(1)).sdc ' \
	FNR == 1 { file++ } \
	{ text[file, FNR] = $$0; count[file] = FNR } \
	END { \
	  if (file != 3 || count[1] != count[2] || count[1] != count[3]) exit 1; \
	  for (i = 1; i <= count[1]; i++) { \
	    if (text[1, i] == text[2, i] && text[1, i] == text[3, i]) { print text[1, i]; continue } \
	    if (i == 2) { line = text[1, i]; sub(/^\# [^ ]+ /, "\# " name " ", line); print line; continue } \
	    for (f = 1; f <= 3; f++) { if (text[f, i] !~ /^\#/) exit 1; print text[f, i] } \
	  } \
	}' $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).sdc)

handoff-sdc:
	rm -rf $(HANDOFF_SDC)
	mkdir -p $(HANDOFF_SDC)/logs
	@printf '%s\n' $(HANDOFF_RUNS) | \
	  xargs -P $(HANDOFF_JOBS) -I RUN sh -c 'set -- $$(echo RUN | tr _ " "); \
	    env LEVEL=$$1 MODE=$$2 CORNER=$$3 BUILD=$(BUILD) OUT=$(HANDOFF_SDC)/remosaic_RUN.sdc \
	      $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_SDC)/logs/RUN.log 2>&1; \
	    echo $$? > $(HANDOFF_SDC)/logs/RUN.status'
	@status=0; for run in $(HANDOFF_RUNS); do \
	  grep -h "^handoff_sdc: remosaic" $(HANDOFF_SDC)/logs/$$run.log; \
	  [ "$$(cat $(HANDOFF_SDC)/logs/$$run.status)" = 0 ] || \
	    { echo "$$run: FAIL, $$(grep -h -m 1 "Error" $(HANDOFF_SDC)/logs/$$run.log), see $(HANDOFF_SDC)/logs/$$run.log"; status=1; }; \
	done; exit $$status
	@for group in $(HANDOFF_GROUPS); do \
	  base=$(HANDOFF_SDC)/remosaic_$$group; \
	  references=$$(for corner in $(HANDOFF_CORNERS); do \
	    grep -o -- "-reference_pin \[get_pins {[^}]*}\]" $${base}_$$corner.sdc | sort -u | md5sum; \
	  done | sort -u | wc -l); \
	  if [ "$$references" = 1 ]; then \
	    $(call join_corners,$${base}) > $$base.sdc || \
	      { rm -f $$base.sdc; echo "$$group: the corners differ in more than comments"; exit 1; }; \
	    rm $(foreach corner,$(HANDOFF_CORNERS),$${base}_$(corner).sdc); \
	    echo "$$base.sdc: one file, the same reference registers at $(HANDOFF_CORNERS)"; \
	  else \
	    echo "$$base: one file a corner ($(HANDOFF_CORNERS)), the reference registers differ"; \
	  fi; \
	done

# ==============================================================================
# Check
# ==============================================================================
# Every level, mode and corner timed from the hand-off folder alone. A
# corner's own SDC is taken where the corners needed one each.
HANDOFF_CHECK := $(BUILD)/handoff_check

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	@printf '%s\n' $(HANDOFF_RUNS) | \
	  xargs -P $(HANDOFF_JOBS) -I RUN sh -c 'set -- $$(echo RUN | tr _ " "); \
	    sdc=remosaic_$$1_$$2_$$3.sdc; \
	    [ -e $(HANDOFF)/$$sdc ] || sdc=remosaic_$$1_$$2.sdc; \
	    report=$(BUILD)/signoff/remosaic_$$1/report.json; \
	    [ -e $$report ] || report=; \
	    env HANDOFF=$(HANDOFF) LEVEL=$$1 MODE=$$2 CORNER=$$3 SDC=$$sdc SIGNOFF_REPORT=$$report \
	      sta -no_splash -exit scripts/handoff_check.tcl > $(HANDOFF_CHECK)/RUN.log 2>&1; \
	    echo $$? > $(HANDOFF_CHECK)/RUN.status'
	@for level in $(HANDOFF_LEVELS); do \
	  [ -e $(BUILD)/signoff/remosaic_$$level/report.json ] || \
	    echo "handoff-check: no $(BUILD)/signoff/remosaic_$$level/report.json, sign-off's figures are not compared"; \
	done
	@status=0; for run in $(HANDOFF_RUNS); do \
	  grep -h "^handoff_check:" $(HANDOFF_CHECK)/$$run.log; \
	  [ "$$(cat $(HANDOFF_CHECK)/$$run.status)" = 0 ] || \
	    { echo "$$run: FAIL, see $(HANDOFF_CHECK)/$$run.log"; status=1; }; \
	done; exit $$status
