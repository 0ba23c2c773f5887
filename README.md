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

The design is signed off on the original kit and again after the kit update,
which was applied as an ECO on the signed-off layouts. `make signoff` from a
clean checkout of commit 257faba gave SIGNOFF PASS for `smmu_tu` and `smmu`
and for `smmu_tu-eco` and `smmu-eco`, and the project's own checks passed on
both ([record](runs/make_signoff.rst), [ECO](runs/eco.rst)). Figures are from those runs unless
another run is named. The second figure of a pair is after the ECO, under the
updated kit's capacitance and libraries.

| Target | Limit | Measured, original kit / after the ECO | Run |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload` |
| translations per cycle on hits | at least 1.0 per unit | 1.000, lowest of the four units | top testbench `workload` |
| shared-TLB hit latency | at most 10 cycles | 7 beyond the micro-TLB hit (10 port to port) | top testbench `directed` |
| setup, slow corner, 8.695 ns, 0.26 ns uncertainty | 0 or better | partition +0.183 / +0.229 ns, top +0.246 / +0.602 ns | sign-off `slack` |
| hold, slow and fast corners, 50 ps uncertainty | 0 or better | partition +0.046 / +0.063 ns, top +0.028 / +0.032 ns | sign-off `slack` |
| port budgets (AXI 3.5, 4.3 and 3.9 ns, APB 8 ns) | as specified | as specified, no easier | sign-off `sdc` |
| flat timing across the hierarchy | 0 or better | setup +0.345 / +0.134 ns, hold +0.028 / +0.035 ns | [flat timing](runs/checks.rst), [ECO](runs/eco.rst) |
| utilization | 58% partition, 52% top, as placed | 58.3%, 51.7% (routed 62.5% / 65.5% and 53.8% / 54.8%) | [target checks](runs/checks.rst) |
| outline | about 1.5 times as wide as tall, fixed after freeze | 3,156.00 x 2,079.00 um, 1.52, unchanged by the ECO | sign-off `goals` and `frozen` |
| channels between partitions | at most 60 um | 56.70 um | [target checks](runs/checks.rst) |
| static IR drop | 3% per rail, 1% partition and 2% top | partition 0.07% / 0.07%, top 0.17% / 0.18% | sign-off `ir` |
| hold buffers | under 8% of cell area at each level | partition 1.22% / 1.44%, top 4.02% / 4.74% | [target checks](runs/checks.rst), [ECO](runs/eco.rst) |
| macro clock advance, slow corner | 0.9 to 1.2 ns | 0.969 / 0.994 ns | [target checks](runs/checks.rst) |
| partitions' registers against the top's | within 0.174 ns | -0.029 to +0.060 / -0.021 to +0.070 ns | [target checks](runs/checks.rst) |
| clock-pin slew | Liberty's limit (the SDC sets none) | 0.159 ns worst, slow corner | [target checks](runs/checks.rst) |
| scan shift through every chain | every bit out after the chain's length | 21 chains at the top, 4 per partition, pass / pass | [gate simulation](runs/gate_simulation.rst) |
| four-state reset check | no control output unknown after reset | pass / pass at both levels | [gate simulation](runs/gate_simulation.rst) |
| coverage | 90% of lines and branches | 99.7% / 99.4% partition, 99.5% / 99.1% top | sign-off `coverage` |
| cells | about 16,000 partition, 14,000 top, 78,000 as placed | 15,949 and 10,153 synthesized, 101,230 placed | [synthesis](runs/synthesis.rst), [plan](doc/plan.rst) |
| banned instances after the kit update | none | 0 at both levels (7,390 and 10,384 before) | [ECO](runs/eco.rst) |
| instances changed beyond the replacements | at most 5% at each level | 0.24% partition, 1.61% top | [ECO](runs/eco.rst) |

## Status

The RTL is frozen as of commit 5d2cc96. The outline is fixed with it and
stated in the [plan](doc/plan.rst): the partition's die is 1,872.00 x 453.60 um
(core 1,856.64 x 438.48 um), and the top's die is 3,156.00 x 2,079.00 um (core
3,121.44 x 2,041.20 um). From here on, an RTL change needs a reason from a
report, a review finding or a failing test. The kit update leaves the RTL and
the frozen flow as they are: `make eco` applies it as a scripted stage on the
signed-off databases, and `make handoff-eco` collects the post-ECO views for
integration.

The specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst))
covers both levels. The model checks run with `make model`.

Open weaknesses: the placed design holds about 30% more cells than the planned
78,000, mostly buffers. Five mutants survive (top 10, 20, 101 and 104,
partition 15); the [record](runs/mutants.rst) gives the reason for each, within the bars. The
top's hold slack is +0.028 ns at the fast corner, on the `scan_in` port paths.
Make redoes a stage when its inputs' dates change, not only their content.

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
| `make signoff` | rebuilds both levels and their ECO, runs the sign-off command on each before and after the ECO, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make eco eco-counts eco-checks` | the kit-update ECO on the signed-off levels, its banned and changed counts, and the own checks on its result |
| `make handoff-eco` | the same views as `make handoff`, from the layouts after the ECO |
| `make model` | runs the model checks of the link protocol and the unit's pipeline |
| `bash .ci/run` | the landing checks |
| `signoff run signoff/smmu_tu.toml` | sign-off of the partition, then `signoff/smmu.toml` for the top, and `-eco` for the ECO's layouts |

`build/` may be a link to a cache folder; it is never committed.
