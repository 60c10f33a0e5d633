# Hand-off views

Generated files: nothing in this folder is edited by hand. Each view names
its generator in its first comment line (LEF, SDC) or in its `comment`
attribute (Liberty).

| File | Generator |
|---|---|
| `bayberry_slc/bayberry_slc.lef` | `flow/top/handoff_views.tcl` (`make handoff-views`), abstract of the top's final database |
| `bayberry_slc/bayberry_slc_{slow,typical,fast}.lib` | `flow/top/handoff_views.tcl` (`make handoff-views`), timing models of the top at SS, TT and FF, one session a corner, check arcs tabled by `flow/view_checks.tcl` |
| `bayberry_slc/bayberry_slc_{func,shift}.sdc` | `flow/top/handoff_views.tcl` (`make handoff-views`), the top's constraints as applied in each mode on its final database |
| `slc_slice/slc_slice.lef` | `flow/top/slice_views.tcl` (`make slice-views`), abstract of the slice's final database |
| `slc_slice/slc_slice_{slow,typical,fast}.lib` | `flow/top/slice_views.tcl` (`make slice-views`), timing models of the slice, one session a corner, check arcs tabled by `flow/view_checks.tcl` |

`make handoff-update` copies the views of the last build here. Each level's
`signoff run` compares them with the ones that it has just built (the
[[rebuilt]] entries of signoff/slc_slice.toml and signoff/bayberry_slc.toml):
LEF and SDC must be the same, and Liberty figures may differ by 1% or
0.5 ps. `make signoff` writes both before the level's sign-off run.

The larger views (GDS, netlists, SPEF), the pin plan, the kit set-up script
and the manifest are built by `make handoff` under build/bayberry_slc/handoff
and are not committed. doc/integration.rst describes how the views are used.

The views committed here were written by run r31 from its final databases,
the slice's at commit 20cd878 and the top's at commit 1c35ead, in a clone
whose build folder kept r30's stages where their inputs had not changed
(runs/r31_port_skew_and_hold.rst). The flow repeats exactly at a pinned
thread count, so a run of the same flow writes the same views. The SDC names, as the reference of the
port budgets, the register whose clock arrives nearest the mean, and the
Liberty figures follow the final wires, so a run whose layout differs in
any way writes a different SDC and slightly different Liberty figures
(r26 and r27, whose route repairs differed, chose different reference
registers).
