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

Figures are from the run and commit named.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| micro-TLB hit latency | at most 4 cycles | 3 | top testbench `directed`, partition testbench `workload`, addfa78 |
| translations per cycle on hits | at least 1.0 | 1.000, lowest of the four units | top testbench `workload`, addfa78 |
| shared-TLB hit latency | at most 10 cycles more than a micro-TLB hit | 7 more (10 port to port) | top testbench `directed`, addfa78 |
| setup slack, slow corner, 8.695 ns | 0 or better | +0.18 ns partition, +0.27 ns top, routed, in the sign-off command | [partition sign-off](runs/smmu_tu/signoff.rst) 3e4c6c4, [top routing](runs/smmu/route.rst) 7b9715e |
| hold slack, slow and fast | 0 or better | +0.05 ns partition, +0.008 ns top, routed, in the sign-off command | [partition sign-off](runs/smmu_tu/signoff.rst) 3e4c6c4, [top routing](runs/smmu/route.rst) 7b9715e |
| utilization | 58% partition, 52% top | 58.3%, 51.8% | floorplan check, f161cc5 |
| outline | about 1.5 times as wide as tall | 3.16 x 2.08 mm, 1.52 | floorplan check, f161cc5 |
| channels between partitions | at most 60 um | 56.7 um | floorplan check, f161cc5 |
| cells | about 16,000 partition, 14,000 top, 78,000 in all | 15,949, 10,173, 73,969 synthesized | [synthesis](runs/synthesis.rst), f161cc5 |
| static IR drop | 1% partition, 2% top | 0.07% partition, 0.17% top | [partition sign-off](runs/smmu_tu/signoff.rst), [top sign-off](runs/smmu/signoff.rst) |
| hold buffers | under 8% of cell area at each level | 1.2% partition, 6.4% top | [partition routing](runs/smmu_tu/route.rst) 4d1d3c7, [top routing](runs/smmu/route.rst) 7b9715e |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, on the original kit | [partition sign-off](runs/smmu_tu/signoff.rst), [top sign-off](runs/smmu/signoff.rst) |

## Status

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[integration notes](doc/integration.rst), [design review](doc/design_review.rst)),
the RTL of both levels at full size, the testbenches of both levels with their
mutants and coverage, the model checks (`make model`), the constraints of both
modes, and both levels synthesized and placed on their floorplans with positive
placed setup slack.

Both levels are routed to GDS and pass a whole sign-off run on the original
kit. The top's clock tree clocks the macros about 1.16 ns early, which meets
their data-input hold by skew.

Open: the project's own sign-off scripts (scan shift through every chain,
four-state simulation, flat timing across the hierarchy, the targets the
command does not measure), `make signoff`, the trial of the kit-update ECO,
RTL freeze, and the ECO and sign-off on the updated kit. Until those scripts
run, the design is not signed off.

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
| `make model` | runs the model checks of the link protocol and the unit's pipeline |
| `bash .ci/run` | the landing checks |
| `signoff run signoff/smmu_tu.toml` | sign-off of the partition, then `signoff/smmu.toml` for the top |

`build/` may be a link to a cache folder; it is never committed.
