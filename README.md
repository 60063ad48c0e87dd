# Terceira-CRT

Terceira-CRT is the cache-line request tracker of a two-socket server chipset's
hub die. It turns inbound DMA reads and writes from four PCIe Gen5 root ports
into coherent line requests to the socket fabric, answers the fabric's snoops,
and keeps each root port's posted writes in order across its four
address-interleaved slices. It is built from SystemVerilog RTL to GDS on ASAP7
at 900 MHz, as a top level (`crt_top`: ingress, 4x4 crossbar, APB registers,
clock root) with two hardened partitions: `crt_slice` (four instances, ten
64x64 SRAMs each) and `crt_order` (one instance, four 128x64 SRAMs).

The specification is in `doc/` (`plan.rst`, `interface.rst`), with the design
review in `doc/design_review.rst`, the protocol models in `doc/models.rst`,
the benches in `doc/verification.rst` and the flow in `doc/flow.rst`. Runs are
recorded in `runs/`.

## Status

This design is not signed off. It is at the trial netlist: the full-size RTL,
its benches and the flow through placement. Routing, the clock trees, GDS and
the sign-off runs of every level are still open.

## Tools

The build needs the installed tools of the ASAP7 flow machine: `signoff` (the
project's sign-off command; only its SIGNOFF PASS signs the design off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3. `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (see below) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make place` | every level through placement |
| `make signoff` | every level from a clean checkout through sign-off |

`build/` is a link to a folder outside the checkout, made by hand (for example
`ln -s /var/cache/terceira-crt/build build`). Without it, `build/` is an
ordinary folder.

The test command is `make test`. It runs `signoff run --only
lock,design,bench,mutants` at every level, the slice flow through global
placement, `signoff run --early` at every level, and the floorplan check.
