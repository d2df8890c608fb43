# Clock gating in low-power idle on the RTL
.PHONY: gating gating-bad
gating:
	tests/gating/run.sh
gating-bad:
	tests/gating/run_bad.sh
