# Agave-RCE project targets

include scripts/checks.mk
include scripts/handoff.mk
include scripts/notes.mk

.PHONY: ci signoff signoff-only own-checks

# Landing checks, as CI runs them
ci:
	NUM_CORES=$(NUM_CORES) scripts/ci.sh

# Everything from a clean checkout to GDS, the timing ECO and the hand-off
# views, then sign-off and the project's own checks
signoff: eco
	$(MAKE) --no-print-directory handoff-only
	$(MAKE) --no-print-directory signoff-only

signoff-only:
	signoff run signoff/agave_rce.toml --out build/signoff/agave_rce; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Checks that sign-off does not make
own-checks:
	scripts/reset_xcheck.sh
	$(MAKE) --no-print-directory checks
