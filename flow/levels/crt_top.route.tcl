# Detailed routing hook of the top: at most 24 rounds. In run top-6 the router was down to two
# violations by its 22nd round and held them through ten more rounds of about three minutes
# each; the run was stopped there. What is left goes on and is counted at sign-off.
set drt_args [list -droute_end_iter 24]
