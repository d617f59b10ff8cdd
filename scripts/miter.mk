# ============================================================================
# miter.mk : miter proof of the slice against its surviving mutant
# ============================================================================

MITER_OUT     ?= build/miter
MITER_MUTANT  := tests/cases/miter_mutant0.patch
MITER_CONTROL := tests/cases/miter_control.patch

.PHONY: miter-proof

# Top mutant 0 must be proved equal at every slice output and SRAM pin, and
# the control mutant disproved, or the proof is taken as unable to fail.
miter-proof:
	python3 scripts/miter_proof.py --mutant $(MITER_MUTANT) --control $(MITER_CONTROL) --out $(MITER_OUT)
