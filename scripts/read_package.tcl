# =============================================================================
# read_package.tcl
# Section markers and ending of each package read
# =============================================================================

proc section {name} { puts "READPKG section $name" }

# The body runs in the caller's scope, as the scripts' own top level did, and
# any error ends the tool with exit 1 before the done line.
proc read_package_report {body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "READPKG error $message"
    exit 1
  }
  puts "READPKG done"
  exit 0
}
