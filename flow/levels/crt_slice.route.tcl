# Detailed routing hook of the slice: at most 40 rounds. In run slice-6 the router was down to
# one violation by its 41st round, and one worker then held its 53rd round for over 20 minutes.
# What is left goes on to the ECO stage, whose router routes the repaired nets again.
set drt_args [list -droute_end_iter 40]
