# Piccolo-HMAC

Piccolo-HMAC is the SRv6 HMAC verifier of a DPU. It takes the first 512 bytes
of each packet whose segment routing header carries an HMAC TLV, checks the
HMAC of RFC 8754 with keys that software loads as SHA-256 midstates, and
returns every header in arrival order marked pass or drop. It is built in
ASAP7 at 1.19 GHz as a top level, `piccolo_hmac`, with eight copies of one
hardened partition, `hmac_slice`, each holding two SHA-256 engines of two
interleaved contexts and five SRAMs.

![Routed piccolo_hmac](doc/images/piccolo_hmac_routed_r28_small.png)

The top of run r28 after its ECO stage, drawn by the top's picture stage:
eight slices in two rows (R0 north, MX south) with the reserved M6 band
on each spine-facing edge, the spine's units by colour with the input
stage and walker at the west end and the output stage at the east, and
the spine's routing by layer below. The M6 and M7 wires that leave the
spine over slices 2, 3, 6 and 7 between x 550 and 650 um are the ECO's
detours (see open items). The full picture of run r28, the routed tops
of runs r18, r26 and r27, the routed slice of run r23, the placed slice of
run r20 and the placed top of run r25 are in `doc/images/`.

**Status: the slice is signed off, the top is not.** The RTL was frozen
at commit 0684d07. Three later changes, each with a reason from a report,
are in commits 647f41e (the slice's registered output beat, run r10; the
top's output-stage gate enables, run r09) and 868efad (the top's output
stage with a registered ready, run r18: -141.0 ps from `m_res_tready`).
The slice, rebuilt for its tag RAM's grid (run r20) and given a last ECO
that routes only the nets it changes (run r23, commit 360f0e3), passes its
full `signoff` run: SIGNOFF PASS, 28 checks, setup +13.2 ps at SS and hold
+11.4 ps at FF, and passes `signoff run --release` on the same layout
(run r26: SIGNOFF PASS, 29 checks, nothing open). The top's first routed
layout (run r18) failed sign-off on its clock distribution, grid vias,
output port, scan wiring and synthesis naming. Each of those has a fix in
this repository, and the top was rebuilt with them on an even spread of
the spine and the slice of run r23 (runs r19, r24 and r25). Its detailed
route on the old grid (run r26) ended with 669 markers, and the cause was
traced to the grid's via stacks on every rail, which closed the spine's M4
and M6 tracks to long wires. The grid stage now rises to M7 through M3
straps of 522 nm under the M7 straps and M4 straps every 2.16 um. On it
the top routes to one or two markers (runs r27 and r28), run r27's layout
has no drc marker in the 675 windows that sign-off draws, and the top's IR
drop passes (run r28: VDD 1.166% against the top's 1.8%). Clock tree nets
wider than 60 um are split after the tree builder, which took the clock
slew from 89 pins over the limit to 2 (run r28). The top's ECO stage on
extracted parasitics now stands between routing and finishing and routes
every signal net again, because routing only the changed nets was slower
than a whole route at the top (run r27). Run r28's routed layout, judged
before its ECO by sign-off's timing and IR checks, reads setup -238.2 ps
at SS, output setup -82.3 ps, hold -19.0 ps at FF, `clk` port skew 109.0
ps (limit 42) and 2,358 slew pins. The ECO stage's repairs reached -16.1
ps on estimates, but its buffers crowded the east half of the spine, its
global route overflowed there, and after its reroute the finished layout
reads setup -390.0 ps at SS with 603 slew pins (the finish stage's own
extraction), so the ECO recipe is the next thing to fix.
No full sign-off run of the top has been made since run r18.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slice, extracted | 0.840 ns at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, no negative slack in any mode or corner | setup +13.2 ps at SS, hold +11.4 ps at FF, clock pin slew 52.0 ps at TT, port skew 38.2 ps | `signoff`, run r23 |
| Core clock, top | as above | best: run r28 routed, before its ECO (`--only`): setup -238.2 ps at SS (1,144 endpoints, `g_merge[2]`'s `down_keep`), output setup -82.3 ps at SS at `m_res_tdata`, hold -19.0 ps at FF (func) and -15.1 ps (shift), `clk` port skew 109.0 ps (limit 42), clock slew 69.2 ps at TT on 2 pins (limit 60); after its ECO stage: setup -390.0 ps at SS, hold -5.5 ps at FF (finish stage's extraction) | `signoff --only power,ir,timing`, run r28; `reports/final.rpt` of run r28 |
| Throughput, sustained four-SID headers | at most 13.0 cycles per header | 12.37 cycles (`FIGURE packet_interval_cycles`) | bench `+test=sustained` at commit 868efad |
| Slice utilization | 54% on the final layout, within one point | 54.94% | run r23 |
| Channels between slices | at most 12 um | 11.232 um | run r17, floorplan check |
| M6 band for the top's buses | one third of the slice's M6 tracks | 1,014 free tracks for 1,012 needed | run r02, floorplan check |
| SLVT share | at most 35% of instances | slice 21.47% (final layout, r23), top 20.72% (final layout, r26), of standard cells | `scripts/check_slvt.tcl` |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 18, slice 30 and 19 | `signoff --only mutants` at commit b5e4086; the top's passes again at commit 6c47610 (run r17) and in run r18's full run |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 100% | `signoff --only coverage` |
| Static IR drop, slice share | 0.6% per rail | 0.48% on the worse rail (estimate: SRAM power from Liberty) | `signoff`, run r23 |
| Static IR drop, both levels | 3% per rail at 1.25 times peak power | top alone VDD 1.166%, VSS 1.156% against its 1.8% (run r28, grid with 522 nm M3 straps); the own sum over both levels on run r26's layout (top VDD 1.167%): VDD 2.059%, VSS 2.039%; estimates, SRAM power from Liberty | `signoff --only power,ir`, runs r26 and r28; `scripts/ir_sum.py` on run r26 |
| DRC, LVS | clean | slice clean (r23); top: drc clean on 675 of 3,375 windows on the grid with M3 and M4 straps (run r27; run r28's wider M3 straps not yet drawn), 1 short in run r28's lvs after its ECO, at the router's last M2 marker (run r26: 57), 2,928 n-wells reported without a tap (a tool row: the own check finds every n-well tapped) | `signoff --only drc`, run r27; `--only lvs`, run r26; `make well-taps` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (r23), and with the release bars (r26); top: last full run SIGNOFF FAIL (r18); run r28's routed layout before its ECO, with `--only`: power, ir, corners, parasitics, sdc, exceptions, constrained, equiv, rtl, structure and crossings pass, slack, clocks and electrical stay open; run r28's finished layout (`--only`): placement, macros and grid pass, routing has 2 markers and lvs one short; run r27's drc passes | `signoff`, runs r18, r23, r26, r27 and r28 |

## Building

The repository builds from its own checkout with the installed tools.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model and own-check tests, engine unit test, `signoff` design, bench, mutants and coverage at both levels, the slice flow through placement with its flow gates, early sign-off at both levels, and the floorplan check, three steps at a time |
| `make slice-place`, `make top-place` | Synthesis, floorplan, scan swap, power grid and placement of one level, saving a database after each stage under `build/` |
| `make slice-finish`, `make top-finish` | The rest of each level: clock tree, global route, detailed route, the slice's ECO stages on extracted parasitics (the last one routes only the nets it changes), fill, GDS, layout picture and the slice's routed views |
| `make signoff` | Every level from its sources to GDS, `signoff run` in full at both levels (the slice's beside the top's flow), the own checks and the floorplan checks (those that read no sign-off result beside the top's sign-off), then the hand-off views; it fails on anything short of SIGNOFF PASS. It takes hours and is not part of CI |
| `make bench`, `make coverage` | `signoff run --only lock,design,bench` or `--only coverage` at both levels |
| `make own-checks` | The project's own checks: scan shift (Verilator), four-state reset simulation, SLVT share, clock-tree slew, flat timing, IR sum, n-well taps in each GDS, and the `scan_in` cone behind the false path in `func` |
| `make handoff` | The hand-off views of both levels under `build/handoff/` (abstract LEF, Liberty at SS and FF, GDS, netlist, SPEF, SDC of each mode, the pin orders `constraints/hmac_slice/pin_order.csv` and `constraints/piccolo_hmac/pin_order.csv` that the floorplans read, bump map, per-rail IR reports), each read back and checked, the pin orders against the final layout's pins |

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

Every open item of the sign-off command is a row in `signoff/pending`.

- Timing of the top on extracted parasitics (run r28, routed, before its
  ECO; sign-off's timing checks with `--only`): setup -238.2 ps at SS,
  worst from `g_merge[2]`'s `enabled` registers through hold buffers and a
  high-fanout tree into `down_keep`, output setup -82.3 ps at `m_res_tdata`
  (the output stage's muxes sit 130 to 230 um from the east-edge ports,
  behind the `read_select` fanout), hold -19.0 ps at FF into
  `g_broadcast[2]`'s scan inputs, and 2,358 slew pins at SS. After the
  ECO stage (run r28, the finish stage's extraction): setup -390.0 ps at
  SS into `g_merge[3]`'s `down_data`, hold -5.5 ps at FF, 603 slew pins.
  Its 1,623 slew buffers crowded the merge stages, its global route
  overflowed at x 520 to 555 um, and the reroute took the merge stages'
  select trees over the slices; its gate balance also raised the gates'
  target from 666.2 to 762.0 ps, which keeps hold cells on the merge
  stages' inputs from the slices. Three ECO rounds of different kinds
  (run r26's changed-net route, stopped; run r27's, stopped; run r28's
  full reroute, worse) have not closed setup.
- The core clock's port skew is 109.0 ps at SS (limit 42, run r28), with
  `u_output_stage`'s `g_entry[1]` registers at 821.8 ps against the
  ports' mean of 712.9 ps. Splitting the wide tree nets left
  `g_broadcast[2]`'s `in_data` registers 96 ps after their column's mean
  at the tree stage (run r28), behind a clone that feeds their beat gate.
- The own flat-timing check (run r26, one corner a session) annotates
  every loaded driver and lists 3,429 dead drivers that have no load and
  no wire (unread `claim_job` and `slot_job` bits in each slice's `u_rob`,
  and 5 at the top, among them a buffer on a tie cell that the scan
  stitch leaves at `scan_out[8]`). It reads func setup -322.5 ps at SS,
  as sign-off, but hold +0.7 ps (func) and +11.7 ps (shift) at FF where
  sign-off reads -4.0 and -13.4 ps; that difference is not traced. It has
  not been run on runs r27 or r28.
- On run r26's final netlists the own scan shift passes every chain of
  both levels (Verilator: nine top chains of up to 15,039 flops, built in
  407 s and shifted in 6 s a pattern, against about 4.6 hours in Icarus
  for run r18), and the four-state, SLVT (top 20.72%), n-well tap and
  scan-input cone checks pass.
- The scan input `scan_in[8]` now enters chain 8 at a core clock flop,
  and sign-off's constrained check passes (run r28).
- The sign-off command's lvs check reports 2,928 n-wells without a tap
  inside the slices' outlines in the top's GDS (run r18), while the slice's
  own lvs reports none on the same slice GDS. Traced in the merged GDS,
  every n-well touches a tap when the taps inside the slice cell are
  counted (5,796 of 5,796), so the row in `signoff/pending` starts with
  `tool:` and the project's own `make well-taps` stands in for the item.
  Version 1.6d of the command reports the same 2,928.
- The config clock's tree: with the port channel kept free of logic (run
  r25), the config registers behind gates and the others sit within 5 ps
  of each other, and on run r26's extracted layout the config clock's port
  skew is 10.6 ps (limit 84; run r18: 101.4 ps) and the shift-mode port
  skew 139.0 ps (limit 500; run r18: 637.8 ps).
- The top's ECO stage routes every signal net again, about as long as
  the route stage (run r27's route: 1 h 18 min on 11 threads), because
  the scratch route of only the changed nets, which serves the slice's
  last ECO (run r23: 838 nets routed clean in two sessions of about 7
  minutes), did not converge at the top: on run r27 its first iteration
  over 7,576 changed nets took 38 minutes and left 26,678 markers. With
  the other nets' wires kept, the detailed router flags every via of a
  kept wire as a cut short against its own net (890 in one 4 um window of
  an unchanged slice), which is why both ECOs start from a scratch
  session or an empty layout.
- Hold at the stream ports: the minimum input delay is 0 ps from the mean
  arrival, and with the 5% derates on two clock paths of about 650 ps that
  share only their first part, the stream inputs need delay for hold
  (1,391 hold cells within 15 um of the west edge at run r19's global
  route, 1,537 in run r18).
- `make signoff` from an empty `build/` has not been run on the current
  commit, and it cannot yet end within six hours: the slice took 4 h 14
  min from its grid to its views in run r20, the top about 1 h 15 min
  from its grid to global route and 1 h 18 min to 1 h 54 min in detailed
  route (runs r27 and r28), its ECO stage about as long again, and
  sign-off's drc of the top alone 3 h 28 min on 4 jobs (run r27).
- No release has been made: release 1.0 waits for a `make signoff` from a
  clean checkout that produces every view and both verdicts. The slice
  passes `signoff run --release` (run r26); the top's release run would
  fail on its pending rows and has not been run.
- The sign-off results of runs r16 and r18 in `build/signoff/` were
  overwritten by a sign-off run that was started by mistake and stopped; their
  figures stand in their records and in `runs/signoff.csv`.
- The slice abstract still carries an M7 obstruction beyond its supply
  pins; the top's global router works on a run-time copy without it.
- The SRAMs draw 3.33 mW each in sign-off's power, which is Liberty's
  figure. That is above the specification's 2.5 mW per 64x256 at one access
  per cycle, and `power.macro_mw` can only add to it, so the IR figures are
  pessimistic estimates and no access-rate power is added.
- The slice (final, run r23: 84,037) and top (run r19 at global route:
  70,422) are about 3.2 and 4.4 times the planned instance counts
  (estimates of 26,000 and 16,000). The slice keeps two engines, the
  minimum for the throughput target (run r01).
- Survivors that no port-level test can reach are listed in "Verification".
- `make ci` runs its steps three at a time. A run of `.ci/run` in a fresh
  clone at commit d4a1bfd passed its 9 steps in about 30 minutes while the
  top's detailed route shared the machine, over the 20 minutes aimed at.
