# Deliberate test bug: bit 0 of the tx FIFO's binary write pointer feeds the first stage of its
# Gray pointer's synchronizer, a crossing that the crossing list must refuse.
read_db $::env(LINKCTL_ODB)
set block [ord::get_db_block]
set source [$block findInst {u_core.u_tx_fifo.wr_bin\[0\]$_DFF_PN0_}]
set stage [$block findInst {u_core.u_tx_fifo.wr_gray_meta\[0\]$_DFF_PN0_}]
if {$source eq "NULL" || $stage eq "NULL"} {
  error "the tx FIFO's wr_bin\[0\] or wr_gray_meta\[0\] register is not in $::env(LINKCTL_ODB)"
}
set data [$stage findITerm D]
$data disconnect
$data connect [[$source findITerm QN] getNet]

# The database may be a link into another build, so the copy's own path is replaced.
write_db $::env(LINKCTL_ODB).fault
file rename -force $::env(LINKCTL_ODB).fault $::env(LINKCTL_ODB)
