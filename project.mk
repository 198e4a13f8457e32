# Agave-RCE project targets

include scripts/checks.mk
include scripts/handoff.mk
include scripts/notes.mk

.PHONY: ci signoff signoff-only own-checks release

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

# Release: everything that make signoff does, then sign-off's release bars (nothing may be
# open) and the checks of the hand-off views, on the same build
release: signoff
	signoff run signoff/agave_rce.toml --release --out build/signoff/release
	$(MAKE) --no-print-directory check-handoff

# Checks that sign-off does not make
own-checks:
	scripts/reset_xcheck.sh
	$(MAKE) --no-print-directory checks
