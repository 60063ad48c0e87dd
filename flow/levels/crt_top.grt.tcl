# Global routing hook of the top: route without the repair inside an incremental route. In run
# top-3 that route stopped with GRT-0232 (congestion too high); in run top-4, after the 10,214
# hold buffers of the clock tree stage, hold repair on the global routes was still in its first
# iteration after 25 minutes.
set grt_repair 0
