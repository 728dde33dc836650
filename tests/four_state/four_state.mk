.PHONY: four-state four-state-negative

four-state:
	tests/four_state/run.sh closed

# passes only if each bad input makes the run fail
four-state-negative:
	tests/four_state/run.sh --expect-fail no-reset-or
	tests/four_state/run.sh --expect-fail forced-x
