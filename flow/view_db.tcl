# Usage: VIEW_LEFS lists the technology, cell and macro LEFs, VIEW_DEF names the routed DEF and
# VIEW_DB the database to write. The timing and constraints views are written by the same timer
# that signs the block off, which reads the layout from its DEF.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
write_db $::env(VIEW_DB)
