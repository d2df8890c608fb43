# Policy at the frame rate on the RTL
.PHONY: policy-frame policy-frame-bad
policy-frame:
	tests/policy/run.sh
policy-frame-bad:
	tests/policy/run_bad.sh
