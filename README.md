# Piccolo-HMAC

Piccolo-HMAC is the SRv6 HMAC verifier of a DPU. It takes the first 512 bytes
of each packet whose segment routing header carries an HMAC TLV, checks the
HMAC of RFC 8754 with keys that software loads as SHA-256 midstates, and
returns every header in arrival order marked pass or drop. It is built in
ASAP7 at 1.19 GHz as a top level, `piccolo_hmac`, with eight copies of one
hardened partition, `hmac_slice`, each holding two SHA-256 engines of two
interleaved contexts and five SRAMs.

![Routed piccolo_hmac](doc/images/piccolo_hmac_routed_r28_small.png)

The finished top of run r28: eight slices in two rows (R0 north, MX south)
with the reserved M6 band on each spine-facing edge, the spine's units by
colour (input stage and walker at the west end, output stage at the east)
and its routing by layer. The M6 and M7 wires that leave the spine over
slices 2, 3, 6 and 7 between x 550 and 650 um are the ECO's detours. The
full picture and those of earlier runs are in `doc/images/`.

## Status

**The slice is signed off. The top is not, and no release has been made.**

- `hmac_slice`: SIGNOFF PASS on run r23 (28 checks), and SIGNOFF PASS with
  the release bars on the same layout (run r26, 29 checks, nothing open).
- `piccolo_hmac`: its finished layout of run r28 (RTL frozen at commit
  0684d07 with the three later changes of commits 647f41e and 868efad,
  flow at commit d2e1107) went through a full `signoff run --release`:
  SIGNOFF FAIL, 25 checks passed (drc, ir, power, equiv, rtl, gatesim,
  mutants, coverage and the rest), failed: slack, clocks, electrical,
  routing (2 markers) and lvs (one short and the n-wells of a tool row),
  each on a row of `signoff/pending`.
- The slice's timing views of run r28 were written without the slice's
  wires, about 100 ps early at FF. Commit a32d04d fixes that, and the top
  was built on the old views, so its hold repair added delay cells at the
  merge stages' inputs from the slices. The top's timing below is that of
  sign-off with the rewritten views, which agrees with the own flat timing
  of both levels.
- Release 1.0 waits for a top built on the rewritten views. The hand-off
  views of run r28 are built with the rewritten slice views and pass their
  checks (`make handoff`), but a
  release would deliver a top that misses timing by 390 ps.
- Both signed-off and failed layouts above are older than the current
  sources. Commit 62031a8 changes the key bridge, so a key write cut by
  `rst_n` is answered inside the reset, and commit fa4d040 times `scan_en`
  in mode `shift` at both levels and builds its tree inside the slice,
  which changes both layouts. Run r30 rebuilds both levels on them. Its
  slice is finished and fails sign-off on electrical (5 to 13 pins of one
  net in `context_unit[2]` over the 320 ps slew limit, up to 337.3 ps at
  FF) and on record (78,817 timed endpoints against run r23's 63,729, now
  that `scan_en` is timed in `shift`); slack passes, setup +8.9 ps at SS
  and hold +11.2 ps at FF, with `scan_en` setup slack +6,711 ps at SS in
  `shift`. A slew ECO stage on the extracted wires (commit 3638a2e) left
  that net as it was and cost hold, so it is not in the flow. The top is
  routed (setup -199.1 ps at SS on extracted wires before its ECO), and
  its ECO stage was running at this commit, so no sign-off figure yet
  covers the top's `scan_en` paths, and the time
  from a `scan_en` change to the next capture edge is the budget of the
  constraints (3,000 ps after a `clk` edge, 7 ns before the next), not a
  signed-off figure. `runs/r30_scan_enable_trees.rst` has the figures.
- A `make signoff` from a clean checkout takes longer than six hours (the
  slice about 4 h 15 min from its grid to its views, the top about 5 h
  from its grid to its finished layout, the top's sign-off run
  2 h 53 min on 5 jobs), and has not been run on the current commit.

Each figure below names its run; the run records in `runs/` give the
reports it was read from.

## Targets and results

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slice, extracted | 0.840 ns at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty, no negative slack in any mode or corner | setup +13.2 ps at SS, hold +11.4 ps at FF, clock pin slew 52.0 ps at TT, port skew 38.2 ps | `signoff`, run r23 |
| Core clock, top | as above | run r28 finished, slice views rewritten with their wires: setup -390.0 ps at SS (826 endpoints, `g_merge[3]`), output setup -179.2 ps at SS at `m_res_tdata`, hold -2.4 ps at FF (func) and -0.7 ps (shift), `clk` port skew 112.8 ps (limit 42), clock slew 67.1 ps at TT on 6 pins (limit 60); best setup -238.2 ps, run r28 routed before its ECO | `signoff --only slack,clocks,electrical` and `signoff --release`, run r28 |
| Throughput, sustained four-SID headers | at most 13.0 cycles per header | 12.37 cycles (`FIGURE packet_interval_cycles`) | bench `+test=sustained` at commit 868efad |
| Slice utilization | 54% on the final layout, within one point | 54.94% | run r23 |
| Channels between slices | at most 12 um | 11.232 um | run r17, floorplan check |
| M6 band for the top's buses | one third of the slice's M6 tracks | 1,014 free tracks for 1,012 needed | run r02, floorplan check |
| SLVT share | at most 35% of instances | slice 21.47% (final layout, r23), top 18.95% (final layout, r28), of standard cells | `scripts/check_slvt.tcl` |
| Mutants | 26 of 30 and 14 of 20 | top 28 and 18 (commit 62031a8), slice 30 and 19 (commit b5e4086) | `signoff --only mutants`; the top's also in run r28's release run |
| Coverage | 90% of lines and branches | top 100% and 99.6%, slice 100% and 100% | `signoff --only coverage` |
| Static IR drop, slice share | 0.6% per rail | 0.48% on the worse rail (estimate: SRAM power from Liberty) | `signoff`, run r23 |
| Static IR drop, both levels | 3% per rail at 1.25 times peak power | VDD 2.058%, VSS 2.038% (top alone VDD 1.166%, VSS 1.156% against its 1.8%); estimates, SRAM power from Liberty | `signoff --release`, run r28, with the slice's release run; `scripts/ir_sum.py` |
| DRC, LVS | clean | slice clean (r23); top: drc clean on the 675 windows drawn (run r28); lvs 1 short at the router's last M2 marker and 2,928 n-wells reported without a tap (a tool row: the own check finds every n-well tapped) | `signoff --release`, run r28; `make well-taps` |
| Sign-off | SIGNOFF PASS at both levels | slice SIGNOFF PASS (r23), and with the release bars (r26); top SIGNOFF FAIL with the release bars, 25 checks passed, slack, clocks, electrical, routing and lvs failed (r28) | `signoff`, runs r23, r26 and r28 |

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

Every open item of the sign-off command is a row in `signoff/pending`,
quoted here in short with its best figure.

- `piccolo_hmac:slack`: setup -390.0 ps at SS on run r28's finished layout
  (best -238.2 ps on its routed layout before the ECO), output setup
  -179.2 ps at `m_res_tdata`, hold -2.4 ps at FF (func) and -0.7 ps
  (shift) with the rewritten slice views. The ECO's 1,623 slew buffers
  crowded the merge stages, its global route overflowed at x 520 to
  555 um, and the reroute took the merge stages' select trees over the
  slices. Three ECO rounds of different kinds have not closed setup.
- `piccolo_hmac:clocks`: `clk` port skew 112.8 ps at SS (limit 42), set by
  `u_input_stage`'s `count[0]` early and the output stage's `g_entry`
  registers late behind a clone of the tree split; clock slew 67.1 ps at
  TT on 6 register file pins (limit 60).
- `piccolo_hmac:electrical`: 571 slew pins at SS (773 with the rewritten
  slice views), the worst in `g_merge[3]`'s select tree, and one pin over
  its capacitance limit.
- `piccolo_hmac:routing` and `piccolo_hmac:lvs:shorts`: the detailed
  router's last two markers, an M2 short at `u_register_file`'s
  `g_counter[8].high[14]` (also lvs's one short) and an M5 spacing to
  `u_slice_3`'s north edge.
- `piccolo_hmac:lvs:wells` (a `tool:` row): sign-off reports 2,928 n-wells
  without a tap inside the slices' outlines of the top's GDS, while the
  slice's own lvs reports none on the same slice GDS and every n-well
  touches a tap in the merged GDS. `make well-taps` stands in for the
  item and passes on run r28. Version 1.6d of the command reports the
  same 2,928 in the full run of run r28.
- `flat-timing`: run r28 with the slice of run r23 on the fixed check (commit 23b14d3): func setup -390.0 ps at SS and hold -2.4 ps at FF, as sign-off with the rewritten slice views; shift hold -0.7 ps at FF; no endpoint left untimed.

Further known weaknesses, not sign-off items:

- The slice's timing views of the top's runs up to r28 were written
  without the slice's wires (fixed in commit a32d04d). The top's hold
  repair therefore put delay cells on the merge stages' inputs from the
  slices, two of which (108 and 114 ps) sit on the worst setup path. The
  next top run on the rewritten views measures what that gains.
- The output stage's multiplexers sit 130 to 230 um from the east-edge
  ports, behind the `read_select` fanout, which limits output setup.
- The scan stitch leaves a buffer on a tie cell at `scan_out[8]` with no
  load (one of 5 dead drivers at the top; 428 unread `claim_job` and
  `slot_job` bits of `u_rob` in each slice copy).
- Hold at the stream ports: the minimum input delay is 0 ps from the mean
  arrival, and with the 5% derates on two clock paths of about 650 ps
  that share only their first part, the stream inputs need hold cells at
  the west edge.
- The top's ECO stage routes every signal net again (about as long as the
  route stage), because the scratch route of only the changed nets, which
  serves the slice's last ECO, did not converge at the top (run r27: its
  first iteration over 7,576 nets took 38 minutes and left 26,678
  markers).
- `make signoff` from an empty `build/` has not been run to its end on the
  current commit (run r30 is such a rebuild, in progress), and it cannot
  end within six hours: the slice took 4 h 14 min
  from its grid to its views (run r20), the top about 1 h 15 min from its
  grid to global route, 1 h 18 min to 1 h 54 min in detailed route and
  1 h 47 min in its ECO stage (runs r27 and r28), and the top's full
  sign-off run took 2 h 53 min on 5 jobs (run r28).
- The own clock-slew script finds no clock-path slew limit in the SDCs
  and so measures nothing; sign-off's clock slew item judges the limit.
- The SRAMs draw 3.33 mW each in sign-off's power, which is Liberty's
  figure. That is above the specification's 2.5 mW per 64x256 at one
  access per cycle, and `power.macro_mw` can only add to it, so the IR
  figures are pessimistic estimates.
- The slice (final, run r23: 84,037) and top (run r28: 69,688) are about
  3.2 and 4.4 times the planned instance counts (estimates of 26,000 and
  16,000). The slice keeps two engines, the minimum for the throughput
  target (run r01).
- The slice abstract still carries an M7 obstruction beyond its supply
  pins; the top's global router works on a run-time copy without it.
- Survivors that no port-level test can reach are listed in "Verification".
- The sign-off results of runs r16 and r18 in `build/signoff/` were
  overwritten by a sign-off run that was started by mistake and stopped;
  their figures stand in their records.
- `make ci` runs its steps three at a time. A run of `.ci/run` in a fresh
  clone took about 17 to 30 minutes depending on the machine's load, over
  the 20 minutes aimed at when the machine is shared.
