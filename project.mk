# Agave-RCE project targets

.PHONY: ci

# Landing checks, as CI runs them
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh
