# shofar-mdet

`mdet` is a soft-output 4x4 MIMO detector for one 100 MHz carrier of a 5G NR
handset modem. It takes one received vector of four antennas every 8 cycles of
a 983.04 MHz clock and returns its bits as 6-bit max-log LLRs. A preprocessor
turns each channel estimate into a sorted MMSE QR decomposition and chooses,
from the condition of the channel, between a K-best list tree search and
linear MMSE detection. The block is one flat level in ASAP7 with ten SRAM
macros.

![placed mdet](runs/mdet_placed.png)

## Status

STATUS_TEXT

## Targets

TARGET_TABLE

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated cases (by `model/gen_cases.py`) and the project's own bad inputs for its checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/Makefile` |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, physical plan, unit descriptions, review table, integration notes, verification plan |
| `runs/` | the table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only a run of `signoff` that ends in
SIGNOFF PASS is signed off.

## Test command

TEST_COMMAND
