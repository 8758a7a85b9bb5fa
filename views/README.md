# Hand-off views

These files are the views of release 2.0 (revision 3). `make handoff` writes them from the final database of the spares' build (`build/glasseye_chn_spares/`, whose stages are the leakage recovery and the placed and routed spares after the final database). They were copied here from run 24's build (record `runs/r24-release-2.0-rebuild.rst`; every stage from commit 3fac750 or from an earlier commit whose stage inputs equal its own). Sign-off compares each with a fresh build (`[[rebuilt]]` in `signoff/glasseye_chn.toml`).

| file | generator |
|---|---|
| `glasseye_chn.lef` | `flow/views.tcl`, SS session |
| `glasseye_chn_<corner>_max.lib`, `glasseye_chn_<corner>_min.lib` | `flow/views.tcl`, one session a corner |
| `glasseye_chn_func.sdc`, `glasseye_chn_shift.sdc` | `flow/views_sdc.tcl` |
| `glasseye_chn_pins.csv` | `flow/pin_map.tcl` |
| `readback.txt` | `flow/readback.tcl` |
| `glasseye_chn_spares.csv` | `eco_flow/spare_list.tcl`: each spare cell, its function, flavour, place and tied inputs |

The GDS, netlist and SPEF are products of `make handoff` in `build/glasseye_chn_spares/views/` and are not committed. Release 1.0's views are those of commit c50b8a7.
