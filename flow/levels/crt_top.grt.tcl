# Global routing hook of the top: route without the repair inside an incremental route. In run
# top-3 that route stopped with GRT-0232 (congestion too high); in run top-4, after the 10,214
# hold buffers of the clock tree stage, hold repair on the global routes was still in its first
# iteration after 25 minutes.
set grt_repair 0
# Route the most critical tenth of the nets first and keep long nets on the less resistive
# layers, as in the slice's hook. On top-9's tree-stage database the global route's worst setup
# slack went from -319.8 ps to -44.6 ps (143 endpoints missing, TNS -1.66 ns), and its wire
# from 1,811,117 to 1,773,963 um (global route study in the top-10 record).
lappend grt_args -critical_nets_percentage 10 -resistance_aware
