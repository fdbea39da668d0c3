#!/bin/bash
# =============================================================================
# read_package.sh
# Top hand-off package read alone, as integration would
# =============================================================================

# Usage: read_package.sh PACKAGE_DIR
# Reads only the package and the kit under $FLOW_HOME/platforms/asap7. The
# layout tool, timing tool and Python come from LAYOUT_TOOL, TIMING_TOOL and
# PYTHON. READ_PACKAGE_KEEP=1 keeps the scratch folder with its logs. The tool
# scripts written below source read_package.tcl from this script's folder.
set -u

if [ $# -ne 1 ]; then
  echo "usage: read_package.sh PACKAGE_DIR" >&2
  exit 1
fi
if [ ! -d "$1" ]; then
  echo "read_package.sh: no folder $1" >&2
  echo "PACKAGE FAIL $1"
  exit 1
fi
package_arg=$1
package=$(cd "$1" && pwd)

common=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)/read_package.tcl
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
layout_tool=${LAYOUT_TOOL:-openroad -exit -no_init -no_splash -threads 4}
timing_tool=${TIMING_TOOL:-sta -no_init -no_splash -exit -threads 4}
python=${PYTHON:-${PYTHON_EXE:-python3}}
tool_timeout=${READ_PACKAGE_TIMEOUT:-1800}
read -ra layout_command <<< "$layout_tool"
read -ra timing_command <<< "$timing_tool"

corners="SS TT FF"
modes="func shift"

# -----------------------------------------------------------------------------
# Scratch folder
# -----------------------------------------------------------------------------

scratch=$(mktemp -d) || { echo "PACKAGE FAIL $package_arg"; exit 1; }
trap 'exit 1' INT TERM
if [ -z "${READ_PACKAGE_KEEP:-}" ]; then
  trap 'rm -rf "$scratch"' EXIT
else
  echo "read_package.sh: scratch folder $scratch kept"
fi
ln -s "$package" "$scratch/package"
cd "$scratch" || exit 1

# -----------------------------------------------------------------------------
# Layout tool: abstracts
# -----------------------------------------------------------------------------

cat > lef.tcl <<'EOF'
source $::env(READPKG_COMMON)
set platform $::env(READPKG_PLATFORM)

read_package_report {
  section kit
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  section eq_tile.lef
  read_lef package/eq_tile/eq_tile.lef
  section eq_top.lef
  read_lef package/eq_top.lef
  section report

  set db [ord::get_db]
  puts "READPKG dbu [[$db getTech] getDbUnitsPerMicron]"
  foreach name {eq_tile eq_top} {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
      error "no macro $name in the abstracts"
    }
    lassign [$master getOrigin] x y
    puts "READPKG macro $name [$master getType] $x $y [$master getWidth] [$master getHeight]"

    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || $layer eq ""} {
            error "pin $pin of $name has a shape without a layer"
          }
          puts "READPKG pin $name $pin [$mterm getIoType] [$mterm getSigType] [$layer getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
          incr shapes
        }
      }
      if {$shapes == 0} {
        error "pin $pin of $name has no shape"
      }
    }

    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || $layer eq ""} {
        puts "READPKG obstruction $name via"
      } else {
        puts "READPKG obstruction $name [$layer getName]"
      }
    }
  }
}
EOF

# -----------------------------------------------------------------------------
# Timing tool: timing views alone
# -----------------------------------------------------------------------------

# The worst figures come from timing the view in a wrapper, with zero input
# slew and a 5 fF load, because the tool gives no access to the tables
# themselves. Every input and output has a zero delay, so each slack gives its
# setup, hold or clock-to-output figure. The clocks are propagated over no
# wire, because an ideal clock takes the view's clock tree path off each arc.
cat > liberty.tcl <<'EOF'
source $::env(READPKG_COMMON)
set corner $::env(READPKG_CORNER)
set period 10000

read_package_report {
  section liberty
  read_liberty package/eq_top_$corner.lib
  set_cmd_units -time ps -capacitance fF
  section report

  set cells [get_lib_cells -quiet */*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "eq_top"} {
    error "expected exactly one cell eq_top, found [llength $cells]"
  }
  set cell [lindex $cells 0]
  puts "READPKG area [get_property $cell area]"

  # Ports, bit by bit
  set buses {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        puts "READPKG port [$bit name] $direction"
        regexp {\[(\d+)\]$} [$bit name] -> index
        lappend bits $index
      }
      $members finish
      lappend buses [list [$port name] $direction [lindex $bits 0] [lindex $bits end]]
    } else {
      puts "READPKG port [$port name] $direction"
      if {![$port is_pwr_gnd]} {
        lappend buses [list [$port name] $direction {} {}]
      }
    }
  }
  $iterator finish

  # Arcs by role, and the clock of each port
  set roles {}
  set clocks {}
  set input_clock {}
  set output_clock {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    # Clock tree path arcs have no from pin
    set from [$arc_set from]
    set from [expr {$from eq "NULL" ? "" : [$from name]}]
    set to [[$arc_set to] name]
    if {$role eq "setup" || $role eq "hold"} {
      dict set input_clock $to $from
      dict set clocks $from 1
    } elseif {$role eq "Reg Clk to Q"} {
      dict set output_clock $to $from
      dict set clocks $from 1
    }
  }
  foreach port [concat [dict keys $input_clock] [dict keys $output_clock] [dict keys $clocks]] {
    puts "READPKG timed $port"
  }
  dict for {role count} $roles {
    puts "READPKG arcs [string map {" " _} $role] $count"
  }
  puts "READPKG clocks [dict keys $clocks]"

  # Wrapper netlist
  set ports {}
  set declarations {}
  set connections {}
  foreach bus $buses {
    lassign $bus name direction left right
    lappend ports $name
    if {$left eq ""} {
      lappend declarations "  $direction $name;"
    } else {
      lappend declarations "  $direction \[$left:$right\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set out [open wrapper_$corner.v w]
  puts $out "module view_wrapper ([join $ports {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  eq_top u_view ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog wrapper_$corner.v
  link_design view_wrapper

  foreach clock [dict keys $clocks] {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_load 5 [all_outputs]

  # Clock to output, before any input is constrained
  dict for {port clock} $output_clock {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  set worst 0
  set worst_port none
  foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set arrival [expr {$period - [get_property $path slack]}]
    if {$arrival > $worst} {
      set worst $arrival
      set worst_port [get_full_name [get_property $path endpoint]]
    }
  }
  puts "READPKG clock_to_output $worst $worst_port"

  # Setup and hold at the inputs
  dict for {port clock} $input_clock {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  set view_inputs [get_pins -of_objects [get_cells u_view] -filter "direction == input"]
  set worst -1e30
  set worst_port none
  foreach path [find_timing_paths -path_delay max -to $view_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set setup [expr {$period - [get_property $path slack]}]
    if {$setup > $worst} {
      set worst $setup
      set worst_port [get_full_name [get_property $path endpoint]]
    }
  }
  puts "READPKG setup $worst $worst_port"
  set worst -1e30
  set worst_port none
  foreach path [find_timing_paths -path_delay min -to $view_inputs -group_path_count 100000 -endpoint_path_count 1] {
    set hold [expr {-[get_property $path slack]}]
    if {$hold > $worst} {
      set worst $hold
      set worst_port [get_full_name [get_property $path endpoint]]
    }
  }
  puts "READPKG hold $worst $worst_port"
}
EOF

# -----------------------------------------------------------------------------
# Timing tool: netlist, constraints and parasitics
# -----------------------------------------------------------------------------

cat > timing.tcl <<'EOF'
source $::env(READPKG_COMMON)
set corner $::env(READPKG_CORNER)
set mode $::env(READPKG_MODE)
set lib_dir $::env(READPKG_PLATFORM)/lib/NLDM

read_package_report {
  section kit
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  section eq_tile.lib
  read_liberty package/eq_tile/eq_tile_$corner.lib
  section netlist
  read_verilog package/eq_top.v
  if {![link_design eq_top]} {
    error "eq_top did not link"
  }
  section sdc
  read_sdc package/eq_top.$mode.sdc
  section spef
  read_spef package/eq_top.$corner.spef
  section report

  foreach port [get_ports *] {
    puts "READPKG port [get_full_name $port] [get_property $port direction]"
  }
  puts "READPKG tiles [llength [get_cells -quiet -filter "ref_name == eq_tile" *]]"

  # Unannotated drivers, each with its load count
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      puts "READPKG annotation [string map {" " _} $kind] $count"
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      # A port's net carries the port's name
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        if {![llength $net]} {
          error "no net for port $name"
        }
      } else {
        error "unannotated driver $name not found"
      }
      set loads 0
      if {[llength $net] && $net ne "NULL"} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      puts "READPKG unannotated $name $loads"
    } elseif {[string trim $line] ne ""} {
      puts "READPKG unparsed annotation $line"
    }
  }

  section check_setup
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
  section report
  puts "READPKG check_setup $clean"

  puts [format "READPKG slack setup %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts [format "READPKG slack hold %.3f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
EOF

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

run() {
  local name=$1
  shift
  timeout "$tool_timeout" "$@" < /dev/null > "$name.log" 2>&1
  echo $? > "$name.status"
}

missing=0
if [ ! -s "$common" ]; then
  echo "missing $common" >> missing.txt
  missing=1
fi
for file in "$platform/lef/asap7_tech_1x_201209.lef" "$platform/KLayout/asap7.lyt" "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_220121a.lef; do
  if [ ! -s "$file" ]; then
    echo "missing kit file $file" >> missing.txt
    missing=1
  fi
done
for file in eq_top.gds eq_top.lef eq_top.v eq_top.func.sdc eq_top.shift.sdc \
            eq_top_SS.lib eq_top_TT.lib eq_top_FF.lib eq_top.SS.spef eq_top.TT.spef eq_top.FF.spef \
            eq_tile/eq_tile.lef eq_tile/eq_tile_SS.lib eq_tile/eq_tile_TT.lib eq_tile/eq_tile_FF.lib \
            scan_chains.txt results/signoff_report.json MANIFEST; do
  if [ ! -s "package/$file" ]; then
    echo "missing $file" >> missing.txt
    missing=1
  fi
done

export READPKG_PLATFORM=$platform
export READPKG_COMMON=$common
if [ $missing -eq 0 ]; then
  run lef "${layout_command[@]}" lef.tcl
  for corner in $corners; do
    READPKG_CORNER=$corner run liberty.$corner "${timing_command[@]}" liberty.tcl
    for mode in $modes; do
      READPKG_CORNER=$corner READPKG_MODE=$mode run timing.$mode.$corner "${timing_command[@]}" timing.tcl
    done
  done
fi

# -----------------------------------------------------------------------------
# Findings and the GDS
# -----------------------------------------------------------------------------

cat > judge.py <<'EOF'
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from fractions import Fraction
from pathlib import Path

package_name, platform, corners, modes = sys.argv[1], Path(sys.argv[2]), sys.argv[3].split(), sys.argv[4].split()
failed = False


def finding(ok, text):
    global failed
    failed |= not ok
    print(f"{'ok  ' if ok else 'FAIL'} {text}")


def note(text):
    print(f"     {text}")


# Missing files end the reading
if Path("missing.txt").exists():
    for line in Path("missing.txt").read_text().splitlines():
        finding(False, line)
    print(f"PACKAGE FAIL {package_name}")
    sys.exit(1)


def session(name, clean_sections):
    """Data lines of one tool run by section, or None where the run failed.
    Warnings fail in the named sections, errors in every section."""
    log = Path(f"{name}.log")
    status = Path(f"{name}.status").read_text().strip() if Path(f"{name}.status").exists() else "none"
    if not log.exists():
        finding(False, f"{name}: no log")
        return None
    lines = log.read_text(errors="replace").splitlines()
    data = defaultdict(list)
    section = "start"
    warnings = Counter()
    errors = []
    done = False
    for line in lines:
        if line.startswith("READPKG section "):
            section = line.split(maxsplit=2)[2]
        elif line.startswith("READPKG done"):
            done = True
        elif line.startswith("READPKG error"):
            errors.append(line[len("READPKG error "):])
        elif line.startswith("READPKG "):
            data[section].append(line.split()[1:])
        elif re.match(r"\s*(\[ERROR|Error)", line):
            errors.append(line.strip())
        elif re.match(r"\s*(\[WARNING|Warning)", line):
            warnings[section] += 1
            if section in clean_sections:
                errors.append(f"warning in {section}: {line.strip()}")
    ok = status == "0" and done and not errors
    if status == "124":
        errors.insert(0, "timed out")
    if not ok:
        finding(False, f"{name}: exit {status}, {'finished' if done else 'did not finish'}, "
                       f"{len(errors)} errors or warnings" + (f", first: {errors[0][:160]}" if errors else ""))
        return None
    data["warnings"] = warnings
    return data


# -----------------------------------------------------------------------------
# Abstracts
# -----------------------------------------------------------------------------

lef = session("lef", {"eq_tile.lef", "eq_top.lef", "report"})
macros = {}
lef_pins = {"eq_tile": defaultdict(list), "eq_top": defaultdict(list)}
lef_kinds = {"eq_tile": {}, "eq_top": {}}
obstructions = {"eq_tile": Counter(), "eq_top": Counter()}
lef_dbu = None
if lef is not None:
    if lef["warnings"]["kit"]:
        note(f"kit LEF: {lef['warnings']['kit']} warnings of the layout tool")
    for words in lef["report"]:
        if words[0] == "dbu":
            lef_dbu = int(words[1])
        elif words[0] == "macro":
            macros[words[1]] = (words[2], *map(int, words[3:7]))
        elif words[0] == "pin":
            macro, pin, direction, use, layer = words[1:6]
            lef_pins[macro][pin].append((layer, tuple(map(int, words[6:10]))))
            lef_kinds[macro][pin] = (direction, use)
        elif words[0] == "obstruction":
            obstructions[words[1]][words[2]] += 1
        else:
            finding(False, f"lef: unparsed line {' '.join(words)}")
    if lef_dbu is None or set(macros) != {"eq_tile", "eq_top"}:
        finding(False, "lef: no units or macros in the report")
        lef = None

if lef is not None:
    for macro in ("eq_top", "eq_tile"):
        kind, x, y, width, height = macros[macro]
        pins = lef_pins[macro]
        directions = Counter(direction for direction, use in lef_kinds[macro].values())
        layers = Counter(layer for shapes in pins.values() for layer in {layer for layer, box in shapes})
        finding(width > 0 and height > 0,
                f"{macro}.lef: {kind} {width / lef_dbu:.3f} x {height / lef_dbu:.3f} um, origin {x} {y}, "
                f"{len(pins)} pins")
        note(f"{macro}.lef pins by direction: " + ", ".join(f"{d} {n}" for d, n in sorted(directions.items())))
        note(f"{macro}.lef pins by layer: " + ", ".join(f"{l} {n}" for l, n in sorted(layers.items())))
        note(f"{macro}.lef obstruction layers: " + (" ".join(sorted(obstructions[macro])) or "none"))

# -----------------------------------------------------------------------------
# Timing views alone
# -----------------------------------------------------------------------------

view_ports = {}
for corner in corners:
    view = session(f"liberty.{corner}", {"liberty", "report"})
    if view is None:
        continue
    ports, arcs, figures, clocks, timed = {}, {}, {}, [], set()
    try:
        for words in view["report"]:
            if words[0] == "area":
                area = float(words[1])
            elif words[0] == "port":
                ports[words[1]] = words[2]
            elif words[0] == "arcs":
                arcs[words[1]] = int(words[2])
            elif words[0] == "clocks":
                clocks = words[1:]
            elif words[0] == "timed":
                timed.add(words[1])
            elif words[0] in ("setup", "hold", "clock_to_output"):
                figures[words[0]] = (float(words[1]), words[2])
            else:
                raise ValueError(" ".join(words))
        missing = {"setup", "hold", "clock_to_output"} - set(figures)
        if missing or not ports or not arcs:
            raise ValueError(f"no {' '.join(sorted(missing)) or 'ports or arcs'}")
    except (ValueError, NameError, IndexError) as problem:
        finding(False, f"eq_top_{corner}.lib: unparsed report ({problem})")
        continue
    view_ports[corner] = ports
    directions = Counter(ports.values())
    finding(all(abs(value) < 1e6 and port != "none" for value, port in figures.values()),
            f"eq_top_{corner}.lib: area {area:.1f} um2, {len(ports)} pins ("
            + ", ".join(f"{d} {n}" for d, n in sorted(directions.items())) + ")")
    note(f"eq_top_{corner}.lib arcs: " + ", ".join(f"{r.replace('_', ' ')} {n}" for r, n in sorted(arcs.items()))
         + f"; clocks {' '.join(clocks)}")
    note(f"eq_top_{corner}.lib worst at the clock pin, zero input slew, 5 fF: "
         + ", ".join(f"{kind.replace('_', ' ')} {value:.1f} ps ({port.replace('u_view/', '')})"
                     for kind, (value, port) in figures.items()))
    untimed = [port for port, direction in ports.items() if direction in ("input", "output") and port not in timed]
    note(f"eq_top_{corner}.lib signal pins without a check or clock arc: {len(untimed)} ({' '.join(untimed)})")

# -----------------------------------------------------------------------------
# Netlist with constraints and parasitics
# -----------------------------------------------------------------------------

netlist_ports = None
netlist_tiles = None
for corner in corners:
    for mode in modes:
        name = f"timing.{mode}.{corner}"
        run = session(name, {"eq_tile.lib", "netlist", "sdc", "spef", "report", "check_setup"})
        if run is None:
            continue
        ports, annotation, unannotated, slack = {}, {}, [], {}
        check_setup = None
        try:
            for words in run["report"]:
                if words[0] == "port":
                    ports[words[1]] = words[2]
                elif words[0] == "tiles":
                    tiles = int(words[1])
                elif words[0] == "annotation":
                    annotation[words[1]] = int(words[2])
                elif words[0] == "unannotated":
                    unannotated.append((words[1], int(words[2])))
                elif words[0] == "check_setup":
                    check_setup = words[1]
                elif words[0] == "slack":
                    slack[words[1]] = float(words[2])
                else:
                    raise ValueError(" ".join(words))
            if set(annotation) != {"unannotated", "partially_unannotated"} or set(slack) != {"setup", "hold"} \
                    or check_setup not in ("0", "1") or annotation["unannotated"] != len(unannotated):
                raise ValueError("a section is missing or incomplete")
        except (ValueError, NameError, IndexError) as problem:
            finding(False, f"{name}: unparsed report ({problem})")
            continue
        if run["warnings"]["kit"] and corner == corners[0] and mode == modes[0]:
            note(f"kit Liberty: {run['warnings']['kit']} warnings of the timing tool at {corner}")
        netlist_ports = netlist_ports or ports
        netlist_tiles = tiles
        if ports != netlist_ports:
            finding(False, f"{name}: ports differ from the other runs")
        finding(tiles > 0, f"{name}: eq_top linked with {tiles} eq_tile instances, SDC and SPEF read without warnings")

        # Drivers of nets without loads have no parasitics in the SPEF
        loaded = [driver for driver, loads in unannotated if loads]
        finding(not loaded and annotation["partially_unannotated"] == 0,
                f"{name}: {len(unannotated)} drivers unannotated, {len(loaded)} of them with a load, "
                f"{annotation['partially_unannotated']} partially annotated")
        issues = [" ".join(words) for words in run["check_setup"]]
        finding(check_setup == "1" and not issues,
                f"{name}: check_setup " + ("clean" if check_setup == "1" and not issues else
                                           f"reports {'; '.join(issues[:3]) or 'a failure'}"))
        finding(slack["setup"] >= 0 and slack["hold"] >= 0,
                f"{name}: worst setup slack {slack['setup']:+.1f} ps, hold {slack['hold']:+.1f} ps")

# Pins agree across the views
if lef is not None and netlist_ports is not None and len(view_ports) == len(corners):
    lef_signals = {pin: direction.lower() for pin, (direction, use) in lef_kinds["eq_top"].items()
                   if use == "SIGNAL"}
    view_signals = {port: direction for port, direction in view_ports[corners[0]].items()
                    if direction in ("input", "output", "bidirect")}
    same_views = all(view_ports[corner] == view_ports[corners[0]] for corner in corners)
    lef_pg = {pin for pin, (direction, use) in lef_kinds["eq_top"].items() if use in ("POWER", "GROUND")}
    view_pg = {port for port, direction in view_ports[corners[0]].items() if direction in ("power", "ground")}
    differ = set(lef_signals.items()) ^ set(view_signals.items())
    differ |= set(view_signals.items()) ^ set(netlist_ports.items())
    finding(not differ and same_views and lef_pg == view_pg,
            f"pins: {len(lef_signals)} signal pins agree by name and direction in LEF, Liberty and netlist, "
            f"supply pins {' '.join(sorted(lef_pg))} in LEF and Liberty"
            + (f"; differ: {sorted(differ)[:4]}" if differ else ""))

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

try:
    import klayout.db as db
except ImportError:
    db = None
    finding(False, "eq_top.gds: the klayout Python module is missing")

if db is not None and lef is not None:
    # Pin and label layers from the kit's layer map
    technology = (platform / "KLayout" / "asap7.lyt").read_text()
    pin_layers, label_layers = {}, {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", technology):
        (pin_layers if purpose == "PIN" else label_layers)[name] = (int(layer), int(datatype))
    if not pin_layers or not label_layers:
        finding(False, "asap7.lyt: no pin or label layers in its layer map")
    else:
        layout = db.Layout()
        layout.read("package/eq_top.gds")
        tops = [cell.name for cell in layout.top_cells()]
        finding(tops == ["eq_top"], f"eq_top.gds: top cells {' '.join(tops)}")
        if "eq_top" in tops:
            top = layout.cell("eq_top")
            scale = Fraction(1) / (Fraction(str(layout.dbu)) * lef_dbu)

            def gds_box(box):
                return tuple(value * scale for value in box)

            def size_check(cell, macro):
                kind, x, y, width, height = macros[macro]
                expected = gds_box((x, y, x + width, y + height))
                box = cell.bbox()
                found = (box.left, box.bottom, box.right, box.top)
                finding(found == expected,
                        f"eq_top.gds: {macro} bounding box {cell.dbbox()} against the LEF's "
                        f"{width / lef_dbu:.3f} x {height / lef_dbu:.3f} um")

            size_check(top, "eq_top")

            # Tiles merged in
            tile = layout.cell("eq_tile")
            placed = 0 if tile is None else sum(1 for instance in top.each_inst() if instance.cell_index == tile.cell_index())
            placed_total = 0 if tile is None else sum(instance.size() for instance in top.each_inst()
                                                      if instance.cell_index == tile.cell_index())
            empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
            finding(tile is not None and placed_total > 0 and not empty and placed_total == netlist_tiles,
                    f"eq_top.gds: eq_tile placed {placed_total} times (netlist {netlist_tiles}), "
                    f"{layout.cells()} cells, {len(empty)} empty")
            if tile is not None:
                size_check(tile, "eq_tile")

            # Labels against the LEF's pins and the GDS pin shapes
            labels = defaultdict(list)
            on_pin_shape = 0
            for layer_name, (layer, datatype) in label_layers.items():
                index = layout.find_layer(layer, datatype)
                if index is None:
                    continue
                pin_index = layout.find_layer(*pin_layers[layer_name]) if layer_name in pin_layers else None
                pin_region = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
                for shape in top.shapes(index).each(db.Shapes.STexts):
                    text = shape.text
                    labels[text.string].append((layer_name, text.x, text.y))
                    point = db.Box(text.x, text.y, text.x, text.y)
                    if not pin_region.interacting(db.Region(point.enlarged(1, 1))).is_empty():
                        on_pin_shape += 1

            pins = lef_pins["eq_top"]
            unknown = sorted(set(labels) - set(pins))
            unlabelled = sorted(set(pins) - set(labels))
            misplaced = []
            for name, found in labels.items():
                if name not in pins:
                    continue
                for layer_name, x, y in found:
                    shapes = [gds_box(box) for layer, box in pins[name] if layer == layer_name]
                    if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes):
                        misplaced.append(f"{name} on {layer_name} at {x * layout.dbu:.3f} {y * layout.dbu:.3f}")
            label_count = sum(len(found) for found in labels.values())
            finding(not unknown and not unlabelled and not misplaced and label_count > 0,
                    f"eq_top.gds: {label_count} labels for {len(pins)} LEF pins, {len(unknown)} unknown names, "
                    f"{len(unlabelled)} pins unlabelled, {len(misplaced)} off the pin's LEF shape"
                    + (f"; {(unknown + unlabelled + misplaced)[:4]}" if unknown or unlabelled or misplaced else ""))
            finding(on_pin_shape == label_count,
                    f"eq_top.gds: {on_pin_shape} of {label_count} labels on a pin shape of their layer")

# Every file against the manifest, and no file left out of it
try:
    listed = {}
    lines = Path("package/MANIFEST").read_text().splitlines()
    for line in lines[1:]:
        digest, name = line.split(maxsplit=1)
        listed[name.removeprefix("./")] = digest
    present = {str(path.relative_to("package")) for path in Path("package/").rglob("*")
               if path.is_file() and path.name != "MANIFEST"}
    changed = sorted(name for name in listed if name in present and
                     hashlib.sha256((Path("package") / name).read_bytes()).hexdigest() != listed[name])
    absent, unlisted = sorted(set(listed) - present), sorted(present - set(listed))
    finding(lines[0].startswith("# eq_top from commit") and listed and not changed and not absent and not unlisted,
            f"MANIFEST: {lines[0][2:]}, {len(listed)} files, {len(changed)} changed, {len(absent)} absent, "
            f"{len(unlisted)} unlisted {(changed + absent + unlisted)[:3]}")
except (ValueError, OSError, IndexError) as problem:
    finding(False, f"MANIFEST: unreadable ({problem})")

# Sign-off verdict of the run that made the package. A run that failed only on
# items of the project's pending list made a package too, and its verdict
# file says so; the package is then read, and marked as not signed off.
try:
    report = json.loads(Path("package/results/signoff_report.json").read_text())
    verdict_lines = Path("package/results/verdict.txt").read_text().splitlines()
    summary = verdict_lines[-1] if verdict_lines else ""
    if report.get("verdict") == "PASS":
        finding(report.get("top") == "eq_top" and summary.startswith("VERDICT PASS"),
                f"results/signoff_report.json: verdict PASS for {report.get('top')}; {summary}")
    else:
        finding(report.get("top") == "eq_top" and summary.startswith("VERDICT OPEN"),
                f"results/signoff_report.json: verdict {report.get('verdict')} for {report.get('top')}; {summary}")
        for line in verdict_lines[:-1]:
            note(f"not signed off, {line}")
except (ValueError, OSError) as problem:
    finding(False, f"results/signoff_report.json or results/verdict.txt: unreadable ({problem})")

print(f"PACKAGE {'FAIL' if failed else 'PASS'} {package_name}")
sys.exit(1 if failed else 0)
EOF

echo "read_package.sh: $package, kit $platform"
echo "read_package.sh: layout tool '$layout_tool', timing tool '$timing_tool', Python '$python'"
"$python" judge.py "$package_arg" "$platform" "$corners" "$modes" | tee judge.out
status=${PIPESTATUS[0]}

# A crash of the judge leaves no verdict line
if [ "$status" -ne 0 ]; then
  if ! tail -1 judge.out | grep -q "^PACKAGE FAIL"; then
    echo "read_package.sh: the summary stopped with exit $status"
    echo "PACKAGE FAIL $package_arg"
  fi
  exit 1
fi
if ! tail -1 judge.out | grep -q "^PACKAGE PASS"; then
  echo "PACKAGE FAIL $package_arg"
  exit 1
fi
exit 0
