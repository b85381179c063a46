# Elaenia-AOI

Elaenia-AOI is the reference-compare defect classifier of a bare-board inspection processor. It aligns each 32 x 32
tile of a line-scan camera's image with the CAD reference of the board within a few pixels (plus or minus 2 around a tracked center), marks extra and
missing copper, and reports the marks as blobs on an AXI4-Stream. It is one flat block in IHP SG13G2 with eight SRAMs,
about 32,000 cells, closed at 110 MHz and to be raised to 115 MHz by timing ECO.

The specification is in [doc/specification.rst](doc/specification.rst), the ports, registers and records in
[doc/interface.rst](doc/interface.rst), the integration notes in [doc/integration.rst](doc/integration.rst) and the
review table in [doc/design_review.rst](doc/design_review.rst).

## Status

Work in progress: the RTL, testbench and flow are being brought up. Results will be listed here with the run that made
them.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the IHP SG13G2 platform,
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.11 with pytest.

## Test

    make test

runs the model's tests, `signoff run signoff/elaenia_aoi.toml --only lock,design,bench`, the flow through placement,
`signoff run --early` on the placed database and the floorplan check. CI runs the same command (`.ci/run`).
