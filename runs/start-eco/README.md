# The eco stage: refusals on bad lists

flow/linkctl/eco.tcl, the eco stage of run.sh, stops with an error, and with it the start's build, when a line of the ECO list does not fit the layout. Three one-line lists were run through it by hand on the reduced start of def08e5's sources (built by the local CI run of 961c1b6), under config_small.mk, each in a results folder of its own (`make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/linkctl/eco.tcl ECO_STOCK_ODB=... ECO_LIST=...`). Each exited with status 2 before anything was written:

| list | eco.tcl's error |
|---|---|
| `eco_swap hold1786 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL` (the cell is R) | eco: hold1786 is BUFx2_ASAP7_75t_R, not BUFx2_ASAP7_75t_L |
| `eco_swap no_such_cell BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL` | eco: no instance no_such_cell |
| `eco_swap hold1786 BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL` (another size) | eco: BUFx4_ASAP7_75t_SL is not a twin of BUFx2_ASAP7_75t_R |

Two one-line hold-buffer lists were run the same way with eco.tcl of d098064 (the same as 8e21c77's). Each exited with status 2, and the results folder stayed empty:

| list | eco.tcl's error |
|---|---|
| `eco_hold_buffers no_such_cell/A BUFx2_ASAP7_75t_R 1` | eco: no pin no_such_cell/A |
| `eco_hold_buffers hold1786/Y BUFx2_ASAP7_75t_R 1` (an output pin) | eco: hold1786/Y is no connected input |

An input pin with no net was not tried, since the reduced start has none to name. The lists of the full-size start and drop (flow/linkctl/config.eco.tcl, config_drop.eco.tcl) and what they gave are in runs/linkctl-start and runs/linkctl_drop-start. These runs are not in CI.
