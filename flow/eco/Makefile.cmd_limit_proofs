# Proofs of the command limit on the patched copy of the sources, run from the project's root
# It runs at commit 94cef8a, on the patched copy of release 1.1's RTL, and the top-level
# Makefile no longer includes it.
# eco-cmd-limit-proofs runs every proof and fails if any one is not passed. Each negative
# run applies one bad change to a scratch copy, and the proof named beside it must fail
# with its own verdict line.

CMD_LIMIT_PROOFS := eco/cmd_limit/proofs
CMD_LIMIT_PROOF_BUILD = $(CMD_LIMIT_BUILD)/proofs
CMD_LIMIT_PROOF = taskset -c $(CMD_LIMIT_CPUS) $(CMD_LIMIT_PROOFS)/run_proof.sh
CMD_LIMIT_PROOF_NAMES := stream_out_release limiter frame_copy islay_wfc_release

# Bad change and the proof that must catch it
CMD_LIMIT_NEGATIVES := limiter_enable_dropped:stream_out_release \
  limiter_bound_off_by_one:limiter \
  frame_copy_late:frame_copy \
  limit_reset_enabled:islay_wfc_release

.PHONY: eco-cmd-limit-proofs eco-cmd-limit-proofs-negative

eco-cmd-limit-proofs: eco-cmd-limit-src
	status=0; \
	for proof in $(CMD_LIMIT_PROOF_NAMES); do \
	  $(CMD_LIMIT_PROOF) $$proof $(CMD_LIMIT_SRC)/rtl $(CMD_LIMIT_PROOF_BUILD)/$$proof || status=1; \
	done; \
	exit $$status

eco-cmd-limit-proofs-negative: eco-cmd-limit-src
	status=0; \
	for pair in $(CMD_LIMIT_NEGATIVES); do \
	  change=$${pair%%:*}; \
	  proof=$${pair#*:}; \
	  copy=$(CMD_LIMIT_PROOF_BUILD)/negative/$$change; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp -r $(CMD_LIMIT_SRC)/rtl $$copy/; \
	  if ! patch -p1 -s --no-backup-if-mismatch -d $$copy < $(CMD_LIMIT_PROOFS)/negative/$$change.patch; then \
	    echo "NEGATIVE $$change: patch does not apply"; \
	    status=1; \
	    continue; \
	  fi; \
	  $(CMD_LIMIT_PROOF) $$proof $$copy/rtl $$copy/$$proof; \
	  case $$? in \
	    1) echo "NEGATIVE $$change: caught by $$proof";; \
	    *) echo "NEGATIVE $$change: NOT caught by $$proof"; status=1;; \
	  esac; \
	done; \
	exit $$status
