# Pegomancy-SMMU

Pegomancy-SMMU is the system MMU of an industrial application SoC. It
translates the 39-bit virtual addresses of four AXI4 master clusters (TSN
Ethernet DMA, display, GPU and PCIe) into 40-bit physical addresses through
three-level page tables with 4 KB pages. Each cluster has its own translation
unit with a micro-TLB and a 16-entry pending buffer; the units share a 2,048-entry
TLB, a table walker with four walks in flight, walk caches, a stream-table
cache and a fault queue, configured over APB. The block is built in IHP SG13G2
for 115 MHz as the top level `smmu` with four placed copies of the hardened
partition `smmu_tu` and eleven SRAM macros.

![Routed top level](runs/smmu/routed.png)

## Targets and results

Both levels are signed off on the original kit: `make signoff` from a clean
checkout of commit a0c051a gave SIGNOFF PASS at the partition and at the top,
and the project's own checks passed ([record](runs/make_signoff.rst)). Figures
are from that run unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload` |
| translations per cycle on hits | at least 1.0 per unit | 1.000, lowest of the four units | top testbench `workload` |
| shared-TLB hit latency | at most 10 cycles | 7 beyond the micro-TLB hit (10 port to port) | top testbench `directed` |
| setup, slow corner, 8.695 ns, 0.26 ns uncertainty | 0 or better | +0.183 ns partition, +0.246 ns top | sign-off `slack` |
| hold, slow and fast corners, 50 ps uncertainty | 0 or better | +0.046 ns partition, +0.028 ns top | sign-off `slack` |
| port budgets (AXI 3.5, 4.3 and 3.9 ns, APB 8 ns) | as specified | as specified, no easier | sign-off `sdc` |
| flat timing across the hierarchy | 0 or better | setup +0.345 ns, hold +0.028 ns | [flat timing](runs/checks.rst) |
| utilization | 58% partition, 52% top, as placed | 58.3%, 51.7% (62.5% and 53.8% routed) | [target checks](runs/checks.rst) |
| outline | about 1.5 times as wide as tall | 3,156.00 x 2,079.00 um, 1.52 | floorplan check, sign-off `goals` |
| channels between partitions | at most 60 um | 56.70 um | [target checks](runs/checks.rst) |
| static IR drop | 3% per rail, 1% partition and 2% top | 0.07% partition, 0.17% top | sign-off `ir` |
| hold buffers | under 8% of cell area at each level | 1.22% partition, 4.02% top | [target checks](runs/checks.rst) |
| macro clock advance, slow corner | 0.9 to 1.2 ns | 0.969 ns | [target checks](runs/checks.rst) |
| partitions' registers against the top's | within 0.174 ns | -0.029 to +0.060 ns | [target checks](runs/checks.rst) |
| clock-pin slew | Liberty's limit (the SDC sets none) | 0.159 ns worst, slow corner | [target checks](runs/checks.rst) |
| scan shift through every chain | every bit out after the chain's length | 21 chains at the top, 4 per partition, pass | [gate simulation](runs/gate_simulation.rst) |
| four-state reset check | no control output unknown after reset | pass at both levels | [gate simulation](runs/gate_simulation.rst) |
| coverage | 90% of lines and branches | 99.7% / 99.4% partition, 99.5% / 99.1% top | sign-off `coverage` |
| cells | about 16,000 partition, 14,000 top, 78,000 as placed | 15,949 and 10,153 synthesized, 101,230 placed | [synthesis](runs/synthesis.rst), [plan](doc/plan.rst) |
| kit update, banned and changed instances | none banned, at most 5% changed | trial: 0 banned, 0.36% partition, 2.31% top | [trial ECO](runs/eco_trial.rst) |

## Status

The RTL is frozen as of commit 5d2cc96. The outline is fixed with it and
stated in the [plan](doc/plan.rst): the partition's die is 1,872.00 x 453.60 um
(core 1,856.64 x 438.48 um), and the top's die is 3,156.00 x 2,079.00 um (core
3,121.44 x 2,041.20 um). From here on, an RTL change needs a reason from a
report, a review finding or a failing test.

The specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst))
covers both levels. The model checks run with `make model`. The trial of the
kit-update ECO has run on the first routed database of each level. The ECO on
the signed-off layouts, with its own sign-off, is still open.

Open weaknesses: the placed design holds about 30% more cells than the planned
78,000, mostly buffers. Some mutants survive at both levels (listed in the
sign-off reports), within the bars. The top's hold slack is +0.028 ns at the
fast corner, on the `scan_in` port paths. Make redoes a stage when its inputs'
dates change, not only their content.

## Building

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/](tools/README.rst), which also says which tool runs each
step. OpenROAD-flow-scripts is taken from `$FLOW_HOME` and the IHP SG13G2 kit
from `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make synth` | synthesizes both levels into `build/synth/` |
| `make smmu_tu-place smmu_tu-views` | places the partition and writes its abstract and timing views |
| `make smmu-place smmu-check` | places the top and holds it to the floorplan targets |
| `make layouts` | both levels to GDS, with the floorplan checks and the partition's views |
| `make signoff` | rebuilds both levels, runs the sign-off command on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make smmu_tu-eco-trial smmu-eco-trial` | the kit-update ECO on the routed levels, with banned and changed counts |
| `make model` | runs the model checks of the link protocol and the unit's pipeline |
| `bash .ci/run` | the landing checks |
| `signoff run signoff/smmu_tu.toml` | sign-off of the partition, then `signoff/smmu.toml` for the top |

`build/` may be a link to a cache folder; it is never committed.
