# Start of the project's database checks. A check sets check_name and check_verdict, then calls
# fail on any error and open_database for its database.
proc fail {message} {
  puts "$::check_name: $message"
  puts "$::check_verdict FAIL"
  exit 1
}

proc open_database {db_file} {
  if {![file exists $db_file]} {
    fail "no database $db_file"
  }
  if {[catch {read_db $db_file} message]} {
    fail "cannot read $db_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$db_file holds no block"
  }
  return $block
}
