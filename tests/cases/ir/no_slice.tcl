# CASE_SOURCE without the slice CASE_INSTANCE, whose power the sign-off's
# IR scripts still give
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_INSTANCE)]
if {$inst eq "NULL"} {
  error "no instance $::env(CASE_INSTANCE) in $::env(CASE_SOURCE)"
}
odb::dbInst_destroy $inst
write_db $::env(CASE_DATABASE)
