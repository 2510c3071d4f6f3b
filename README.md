# Piccolo-HMAC

Piccolo-HMAC is the SRv6 HMAC verifier of a DPU. It takes the first 512 bytes
of each packet whose segment routing header carries an HMAC TLV, checks the
HMAC of RFC 8754 with keys that software loads as SHA-256 midstates, and
returns every header in arrival order marked pass or drop. It is built in
ASAP7 at 1.19 GHz as a top level, `piccolo_hmac`, with eight copies of one
hardened partition, `hmac_slice`, each holding two SHA-256 engines of two
interleaved contexts and five SRAMs.

![Routed hmac_slice](doc/images/hmac_slice_routed.png)

The routed slice (run r15): four fakeram7_64x256 along the north edge in two
facing pairs, the 64x28 tag memory in the key pair's channel, the engines in
fences on either side and every pin on the spine-facing edge. The placed
slice and top are in `doc/images/`.

**Status: not signed off.** The RTL was frozen at commit 0684d07. Two later
changes, each with a reason from a report, are in commit 647f41e: the slice
output stage drives its ports from a register (run r10 missed output setup
by 94.1 ps), and the top output stage enables its clock gates from registers
only (run r09 missed three gate enables by 84.4 ps). The slice was rebuilt on
that RTL (run r11) and taken through two rounds of a second ECO on its
rerouted layout (runs r13 and r15); its full `signoff` run on that layout
(run r16) gives SIGNOFF PASS. The top was rebuilt on the final slice views
with its spine raised from 37.8 to 54.0 um (run r17): its global route now
leaves no overflow (run r14: 613) and meets hold at both corners, but its
detailed route had not converged when it was stopped (4,328 markers after 7
iterations, most where the hold buffers of the input ports clump at the west
edge). No routed top, top GDS or full `signoff` run of the top exists yet,
so the design as a whole is not signed off.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slice, extracted | 0.840 ns at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, no negative slack in any mode or corner | setup +2.2 ps at SS, hold +10.2 ps at FF | `signoff`, run r16 |
| Core clock, top | as above | -136.6 ps after the clock tree; -83.0 ps at the end of global route, hold +12.3 ps at SS and +8.4 ps at FF there (global-route parasitics); not extracted | run r17 |
| Throughput, sustained four-SID headers | at most 13.0 cycles per header | 12.37 cycles (`FIGURE packet_interval_cycles`) | bench `+test=sustained` |
| Slice utilization | 54% on the final layout, within one point | 54.90% | run r16 |
| Channels between slices | at most 12 um | 11.232 um | run r17, floorplan check |
| M6 band for the top's buses | one third of the slice's M6 tracks | 1,014 free tracks for 1,012 needed | run r02, floorplan check |
| SLVT share | at most 35% of instances | slice 21.50% of standard cells (final layout, r15); top 23.6% (placed, r03) | `scripts/check_slvt.tcl`, run r15; run r03 |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 18, slice 30 and 19 | `signoff --only mutants` at commit b5e4086; the top's passes again at commit 6c47610 (run r17) |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 100% | `signoff --only coverage` |
| Static IR drop, slice share | 0.6% per rail | 0.49% on the worse rail (estimate: SRAM power from Liberty) | `signoff`, run r16 |
| Static IR drop, both levels | 3% per rail at 1.25 times peak power | not run (no routed top) | |
| DRC, LVS | clean | slice clean | `signoff`, run r16 |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS; top: lock, design, bench, coverage and mutants pass, the layout checks have no routed top | `signoff`, runs r16 and r17 |

## Building

The repository builds from its own checkout with the installed tools.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model and own-check tests, engine unit test, `signoff` design, bench, mutants and coverage at both levels, the slice flow through placement with its flow gates, early sign-off at both levels, and the floorplan check, three steps at a time |
| `make slice-place`, `make top-place` | Synthesis, floorplan, scan swap, power grid and placement of one level, saving a database after each stage under `build/` |
| `make slice-finish`, `make top-finish` | The rest of each level: clock tree, global route, detailed route, the slice's hold and port ECO on extracted parasitics, fill, GDS, layout picture and the slice's routed views |
| `make signoff` | Every level from its sources to GDS, `signoff run` in full at `hmac_slice` and then at `piccolo_hmac`, then the own checks and the floorplan checks; it fails on anything short of SIGNOFF PASS. It takes hours and is not part of CI |
| `make bench`, `make coverage` | `signoff run --only lock,design,bench` or `--only coverage` at both levels |
| `make own-checks` | The project's own checks: scan shift, four-state reset simulation, SLVT share, clock-tree slew, flat timing, IR sum |

A stage reruns when the content of its inputs changes, not their dates, so a
fresh checkout over an old `build/` reuses results. `build/` may be a link to
a cache folder.

## Required tools

- `signoff`, the machine's sign-off command. It is the project's sign-off:
  only SIGNOFF PASS is signed off, and the project writes no copy or wrapper
  of its checks.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
  OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3.11 with pytest.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model |
| `tests/` | Case sets with their generator, unit tests and tests of the own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Synthesis settings and the Tcl stages per level |
| `power/` | Bump map and supply source points, generated |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `doc/` | Specification, interface, integration notes and the design review |
| `runs/` | Table of runs and run records |

## Open items

- The slice's second ECO needs two rounds: the first round's reroute moved
  hold on five scan inputs by up to 13 ps past its 8 ps margin (run r13,
  -4.9 ps at FF), and the second round repairs with 12 ps (run r15).
- The ECO reroutes every signal wire because the detailed router, with the
  other nets' wires left in place, ended its first pass over the slice with
  3.9 million markers (run r13).
- The top's spine is 54.0 um high instead of the 37.8 um that its stream
  pins ask for: at 37.8 um the spine's horizontal layers ran at 87 to 89% of
  their capacity and the first global route overflowed (run r14). On the
  taller spine the global route leaves no overflow and the global-route stage
  repairs hold on its parasitics read back as SPEF (run r17).
- The top's detailed route does not converge yet: 67,548 markers after its
  first iteration, 4,328 after the seventh, at about 10 minutes an iteration
  on 8 threads. The markers sit where cells clump: 5 um squares at the west
  edge full to 99% with over 1,000 pins, where 4,009 hold buffers stand,
  3,543 of them on the `s_hdr_` inputs, and the walker and `g_merge[2]`
  (run r17).
- Hold at the stream ports: the specification's minimum input delay is 0 ps
  from the clock of the register nearest the mean, and with the 5% early and
  late derates on two clock paths of about 750 ps that share little, every
  `s_hdr_` input and `m_res_tready` needs delay for hold. The port registers
  themselves are clocked at the mean after the tree (input stage 758.5 ps,
  all core registers 756.3 ps at SS on placement parasitics). Hold repair
  met it with chains of BUFx2, which clump at the west edge, and the
  `m_res_tready` paths then missed setup by 83 ps (run r17). The top's hold
  passes now take the HB delay cells first and BUFx2 for the rest: on the
  same placement the global-route stage ends with hold met, setup -73.6 ps
  (TNS -6.6 ns against -29.7 ns), 73,138 instances against 82,265 and 1,537
  hold cells at the west edge against 4,009 (run r17 record, trials); that
  flow has not been through detailed route.
- After the top's tree, slices 3 and 7 are clocked 103.1 ps late: the
  ungated tree nets near them all arrive too late, and the far feed chosen
  was estimated at 475 ps and measured at 612.6 ps (run r17).
- The top's ECO stage reroutes every net and is out of the chain to
  finishing; hold and setup are repaired at global route.
- The top has no routed database, GDS or full `signoff` run yet, so flat
  timing, the IR sum over both levels and the top's scan shift have not run.
- The slice abstract still carries an M7 obstruction beyond its supply
  pins; the top's global router works on a run-time copy without it.
- The SRAMs draw 3.33 mW each in sign-off's power, which is Liberty's
  figure. That is above the specification's 2.5 mW per 64x256 at one access
  per cycle, and `power.macro_mw` can only add to it, so the IR figures are
  pessimistic estimates and no access-rate power is added.
- The slice (final, run r15: 83,896) and top (global route, run r17: 82,265)
  are about 3.2 and 5.1 times the planned instance counts (estimates of
  26,000 and 16,000). The slice keeps two engines, the
  minimum for the throughput target (run r01).
- Survivors that no port-level test can reach are listed in "Verification".
- `make ci` runs its steps three at a time. A run of `.ci/run` in a fresh
  clone at commit a8844dd took about 24 minutes while layout runs shared the
  machine, over the 20 minutes aimed at.
