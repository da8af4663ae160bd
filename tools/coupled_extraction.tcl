proc fail {words} {
  puts "FAIL $words"
  exit 1
}

foreach name {EXTRACTION_DATABASE EXTRACTION_RULES EXTRACTION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(EXTRACTION_DATABASE)
set rules $::env(EXTRACTION_RULES)
set spef $::env(EXTRACTION_SPEF)
foreach path [list $database $rules] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
file delete $spef $spef.partial

if {[catch {read_db $database} message]} {
  fail "the database $database cannot be read: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  fail "the database $database holds no design"
}

# extraction
# -pairs lists each coupling with the net on its far side, and a threshold of 0 keeps every
# one of them. At the default threshold the couplings under it are folded into ground, as in
# the flow's own parasitics (the lane then lists 4,288 fF of coupling instead of 10,796 fF).
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rules -pairs -coupling_threshold 0} message]} {
  fail "extraction failed: $message"
}
if {[catch {write_spef $spef.partial} message]} {
  fail "the parasitics cannot be written: $message"
}
file rename -force $spef.partial $spef
puts "coupled extraction: [file size $spef] bytes in $spef"
