# PROJECT CHECKS
.PHONY: check-remote-latency check-xcheck

check-remote-latency:
	tests/remote_latency/run.sh

check-xcheck:
	tests/xcheck/run.sh
