# equivalence checker of the project's own checks

# $(call prove_equal,NETLIST,STAGES,FILE_LIST,OUT)
prove_equal = CHECK_CPUS=$(CHECK_CPUS) CHECK_THREADS=$(CHECK_THREADS) tools/equiv.sh $(1) $(2) $(3) $(4)

# $(call prove_netlists_equal,GOLDEN_NETLIST,CANDIDATE_NETLIST,OUT)
prove_netlists_equal = CHECK_CPUS=$(CHECK_CPUS) CHECK_THREADS=$(CHECK_THREADS) tools/equiv_netlists.sh $(1) $(2) $(3)


