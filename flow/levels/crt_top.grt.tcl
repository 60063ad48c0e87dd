# Global routing hook of the top: no repair inside an incremental global route. In run top-3
# that route stopped with GRT-0232 (congestion too high; the stage now lets it through
# congestion), and in run top-4, after the 10,214 hold buffers of the clock tree stage, hold
# repair on the global routes was still in its first iteration after 25 minutes. Commit 96172de
# let the top repair slew and capacitance there (top-16 signed off with 640 slew misses at SS),
# but on top-17's route the incremental route stopped the stage with GRT-0183 (heap underflow in
# its 3D maze routing) inside the slew repair, as it had inside the setup repair on top-16's
# tree-stage database (top-17 record).
set grt_repair 0
# Route the most critical tenth of the nets first and keep long nets on the less resistive
# layers, as in the slice's hook. On top-9's tree-stage database the global route's worst setup
# slack went from -319.8 ps to -44.6 ps (143 endpoints missing, TNS -1.66 ns), and its wire
# from 1,811,117 to 1,773,963 um (global route study in the top-10 record).
lappend grt_args -critical_nets_percentage 10 -resistance_aware
