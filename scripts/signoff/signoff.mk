# The project's own sign-off scripts, beside the signoff command
# Inputs default to the final databases and to the netlists and parasitics that signoff writes.

OWN_SIGNOFF := scripts/signoff/run.sh

.PHONY: own-signoff scan-sim xcheck flat-timing targets-check

own-signoff: scan-sim xcheck flat-timing targets-check

# Each check runs on the design, then on a spoiled input that it must reject
scan-sim:
	$(OWN_SIGNOFF) scan-sim
	$(OWN_SIGNOFF) --test scan-sim

xcheck:
	$(OWN_SIGNOFF) xcheck
	$(OWN_SIGNOFF) --test xcheck

flat-timing:
	$(OWN_SIGNOFF) flat-timing
	$(OWN_SIGNOFF) --test flat-timing

targets-check:
	$(OWN_SIGNOFF) targets
	$(OWN_SIGNOFF) --test targets
