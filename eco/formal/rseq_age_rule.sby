# ------------------------------------------------------------------------------
# rseq_age_rule.sby  age rule of the ECO compare, proof and cover
# ------------------------------------------------------------------------------

[tasks]
prove
cover
mutant prove

[options]
prove: mode prove
prove: depth 1
cover: mode cover
cover: depth 1

[engines]
smtbmc yices

[script]
read_slang --top rseq_age_proof rseq_pkg.sv rseq_ctx_run.sv rseq_ctx_compare.sv rseq_age_proof.sv
prep -top rseq_age_proof

[files]
build/eco1/tree/rtl/rseq_pkg.sv
build/eco1/tree/rtl/rseq_ctx_run.sv
eco/formal/rseq_age_proof.sv
~mutant: build/eco1/tree/rtl/rseq_ctx_compare.sv
mutant: build/eco1/proof/mutant/rseq_ctx_compare.sv
