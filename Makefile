# Islay-WFC build: reference model, bench, flow and sign-off
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/islay_wfc.toml

.PHONY: all check bench

all: model bench

include model/Makefile.fragment
-include flow/Makefile.flow
-include flow/Makefile.backend
-include signoff/Makefile.own

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

check:
	bash signoff/check.sh
