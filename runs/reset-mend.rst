Reset filter change: make signoff of commit 4368a5d
===================================================

The reset filters of the top now read the vote of the three domains'
synchronised samples (commit b839f5c), so a reset edge that the domains'
synchronisers resolve one core edge apart counts no upset. Before that
change the upset case ``reset_split`` failed with 4 errors on the reset
unit (``TOP_UPSETS`` 1 after a split ``axi_rst_n`` release, 3 after a split
assertion and a second release, and domain ``a``'s copy 3 to 4 at a split
``rst_n`` assertion); with it every one of the 17 upset cases passes. The
change alters the top's netlist, so both levels are laid out again with the
flow of release 1.0, and the slice's RTL, constraints, flow scripts and
settings are those of release 1.0 byte for byte.

Status: OPEN. At the end of the working session the slice was built and
signed off, and the top was in its first stages. The stage
databases are kept in the run's build folder, and the run goes on from
there with ``make signoff`` of the same commit.

How it was run
--------------

The slice started first, on a fresh clone of commit a173fec with ``build/``
a link to an empty folder: ``make slice-final`` at 21:26 UTC on
2026-12-27, while the top's change and its tests were written. a173fec and
4368a5d hold the same slice inputs (every file in the slice's stamps and
its sections of ``flow/pfb_slice/config.mk``), so the slice's stamps did
not change when the clone moved to 4368a5d. ``make signoff`` of 4368a5d
started on the same clone and build folder at 01:40 UTC.

That ``make signoff`` ran the slice's route fix, both repair rounds, the
fill and the GDS a second time (01:40 to about 02:45), though nothing the
slice reads had changed. The repair rules write ``5_2_route.odb`` again
after the route fix has marked itself done, so the marker was older than
its input. Commit ed03acd makes the router's own copy,
``5_2_route_dr.odb``, the detailed route's target. The second pass wrote
``5_2_route_fix.odb`` byte for byte as the first, and the same repair
lines. On a scratch copy of the build folder's stage files, empty and
dated in the order that a finished ``make slice-final`` leaves them, the
rules of 4368a5d call the route fix again and those of ed03acd find the
sign-off GDS up to date.

Slice
-----

Synthesis to global route repeat the release slice: global route at
-0.184 ns (TNS -0.228 ns), hold +0.054 ns, no overflow. Detailed routing
took 2 h 51 min on 8 threads (release runs: 2 h 15 min and 2 h 41 min).
The route fix found 4 router violations on 2 nets and 5 nets over the
antenna ratio, and routed 13 nets again. The first repair round added or
resized 47 cells and routed 159 nets again, +0.053 ns before routing, as
in both release runs.

The slice's sign-off run (``signoff run signoff/pfb_slice.toml``, 02:37 to
03:08 UTC, DRC with the kit's extra rules 29 minutes of it) reads
**SIGNOFF PASS**, 29 checks, with the release slice's figures: setup
+0.058 ns, hold +0.062 ns, power 65.58 mW, 51,809 synthesised cells, and
the record check passes all 19 of its figures. The finished database
``6_final.odb`` of the first pass and of the second are the same byte for
byte.

Top
---

``make top-views`` and the top's stages started at 03:08 UTC, after the
slice's sign-off run, since the views read its extraction of each corner.
Nothing of the top had finished at the end of the session.

Not run or not checked
----------------------

* The top's layout, its sign-off, the hand-off and the own checks of the
  recipe's last line.
* The fixed dependency of ed03acd has been exercised on the scratch copy
  above only; the run so far used the rules of 4368a5d.
