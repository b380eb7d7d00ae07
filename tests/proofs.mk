# MUTANT PROOFS
# Each mutant that the ports cannot show is proved equivalent to the
# original in its context, and a fact of the original that such a proof
# assumes is proved in a run of its own. Each observable mutant must make
# its check fail, which shows that the check can fail at all.
PROOF_OUT ?= build/proofs
PROOFS_EQUIVALENT := bank_in1_valid bank_named_excluded bank_unique_tags bank_single_hit bank_write_valid \
                     fetch_free_sync install_commit_op
PROOFS_OBSERVABLE := bank_alloc_decode bank_write_set fetch_free_second install_op_every_cycle

.PHONY: proofs $(PROOFS_EQUIVALENT:%=proof-%) $(PROOFS_OBSERVABLE:%=proof-%)

proofs: $(PROOFS_EQUIVALENT:%=proof-%) $(PROOFS_OBSERVABLE:%=proof-%)

$(PROOFS_EQUIVALENT:%=proof-%): proof-%:
	tests/cases/mutant_proofs/run_proof $* $(PROOF_OUT) pass

$(PROOFS_OBSERVABLE:%=proof-%): proof-%:
	tests/cases/mutant_proofs/run_proof $* $(PROOF_OUT) fail
