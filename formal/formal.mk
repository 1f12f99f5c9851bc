# Proofs of the surviving mutants
