# Database from a routed DEF, for the cases that edit a copy of one

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_DB)
