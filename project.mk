# Agave-RCE project targets

include scripts/checks.mk

.PHONY: ci

# Landing checks, as CI runs them
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh
