# ECO hook of the top: this pass leaves the top's repair after routing out. On the slice, an ECO
# round that touched 1,334 nets cost the detailed router as much as a whole route (run slice-6),
# and the top's misses after the tree touch thousands. The routed database goes on unchanged,
# and the log says so.
puts "eco: left out at this level, $input goes on as $output"
file copy -force $input $output
exit 0
