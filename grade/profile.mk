# Slack profile of a routed layout

ifeq ($(CHECK_PNR),)
include tools/checks.mk
endif

PROFILE_DEF ?= $(LAYOUT_DEF)
PROFILE_SPEF ?= $(LAYOUT_SPEF)
PROFILE_SDC_FUNC ?= constraints/func.sdc
PROFILE_SDC_SHIFT ?= constraints/shift.sdc
PROFILE_OUT ?= build/profile
PROFILE_LABEL ?=
PROFILE_CORNERS ?= ss tt ff
PROFILE_MODES ?= func shift

.PHONY: slack_profile

# Time every mode and corner side by side, one thread each, then tabulate
slack_profile:
	@test -n "$(PROFILE_DEF)" -a -n "$(PROFILE_SPEF)" || \
	  { echo "slack profile: FAIL: set PROFILE_DEF and PROFILE_SPEF"; exit 1; }
	@mkdir -p $(PROFILE_OUT)
	@export PROFILE_DEF=$(PROFILE_DEF) PROFILE_SPEF=$(PROFILE_SPEF); \
	for mode in $(PROFILE_MODES); do \
	  case $$mode in \
	    func) export PROFILE_SDC=$(PROFILE_SDC_FUNC) ;; \
	    shift) export PROFILE_SDC=$(PROFILE_SDC_SHIFT) ;; \
	    *) echo "slack profile: FAIL: no constraints for mode $$mode"; exit 1 ;; \
	  esac; \
	  for corner in $(PROFILE_CORNERS); do \
	    run=$(PROFILE_OUT)/profile_$${mode}_$$corner; \
	    rm -f $$run.tsv $$run.log $$run.rc; \
	    echo "slack profile: starting mode $$mode, corner $$corner"; \
	    (PROFILE_MODE=$$mode PROFILE_CORNER=$$corner PROFILE_TABLE=$$run.tsv \
	      $(CHECK_PNR) scripts/slack_profile.tcl > $$run.log 2>&1; echo $$? > $$run.rc) & \
	  done; \
	done; \
	wait
	python3 scripts/slack_profile.py $(PROFILE_OUT) --modes "$(PROFILE_MODES)" \
	  --corners "$(PROFILE_CORNERS)" --label "$(PROFILE_LABEL)" --out $(PROFILE_OUT)/slack_profile.txt
