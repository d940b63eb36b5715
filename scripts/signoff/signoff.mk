# The project's own sign-off scripts, beside the signoff command
# Inputs default to the final databases and to the netlists, parasitics and reports that signoff writes.

OWN_SIGNOFF := scripts/signoff/run.sh
OWN_STEPS := scan-sim xcheck flat-timing targets hold-report ir-levels power-breakdown

.PHONY: own-signoff $(addprefix own-,$(OWN_STEPS)) $(addprefix own-test-,$(OWN_STEPS))

# Each check runs on the design, then on a spoiled input that it must reject.
# The two are separate targets, so that under make -k a failing design check still leaves its test to run.
own-signoff: $(foreach step,$(OWN_STEPS),own-$(step) own-test-$(step))

$(addprefix own-,$(OWN_STEPS)): own-%:
	$(OWN_SIGNOFF) $*

$(addprefix own-test-,$(OWN_STEPS)): own-test-%:
	$(OWN_SIGNOFF) --test $*
