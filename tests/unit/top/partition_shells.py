#!/usr/bin/env python3
"""Writes Liberty shells of fce_lane and fce_order for timing the top alone.

An output leaves its partition half a clk period after the edge, and an input must
arrive half a period before it, the budget that the top's wires and logic share.
Usage: partition_shells.py BLACKBOXES_JSON OUTPUT_LIB
"""
import json
import sys

HALF_PERIOD_PS = 471.5
UNTIMED = ("rst_n", "scan_en", "scan_mode", "scan_in", "scan_out")


def pin(name, direction, bus=None):
    lines = [f"    {'bus' if bus else 'pin'} ({name}) {{"]
    if bus:
        lines.append(f"      bus_type : {bus};")
    lines.append(f"      direction : {direction};")
    if name == "clk":
        lines += ["      clock : true;", "      capacitance : 1;"]
    elif direction == "input":
        lines.append("      capacitance : 1;")
        if name not in UNTIMED:
            lines += ["      timing () {", '        related_pin : "clk";', "        timing_type : setup_rising;",
                      f'        rise_constraint (scalar) {{ values ("{HALF_PERIOD_PS}"); }}',
                      f'        fall_constraint (scalar) {{ values ("{HALF_PERIOD_PS}"); }}', "      }"]
    elif name not in UNTIMED:
        lines += ["      timing () {", '        related_pin : "clk";', "        timing_type : rising_edge;",
                  f'        cell_rise (scalar) {{ values ("{HALF_PERIOD_PS}"); }}',
                  f'        cell_fall (scalar) {{ values ("{HALF_PERIOD_PS}"); }}',
                  '        rise_transition (scalar) { values ("20"); }',
                  '        fall_transition (scalar) { values ("20"); }', "      }"]
    lines.append("    }")
    return lines


def main():
    modules = json.load(open(sys.argv[1]))["modules"]
    widths = set()
    cells = []
    for cell in ("fce_lane", "fce_order"):
        ports = modules[cell]["ports"]
        cells += [f"  cell ({cell}) {{", "    area : 1;"]
        for name, port in ports.items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            if width == 1 and "upto" not in port and offset == 0 and name not in ("scan_in", "scan_out"):
                cells += pin(name, port["direction"])
            else:
                widths.add((width, offset))
                cells += pin(name, port["direction"], f"bus_{width}_{offset}")
        cells.append("  }")
    header = ["library (fce_partitions) {", "  delay_model : table_lookup;", '  time_unit : "1ps";',
              "  capacitive_load_unit (1,ff);", '  voltage_unit : "1V";', '  current_unit : "1mA";',
              '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1pW";', "  nom_voltage : 0.63;",
              "  nom_temperature : 100;", "  nom_process : 1;", "  input_threshold_pct_rise : 50;",
              "  input_threshold_pct_fall : 50;", "  output_threshold_pct_rise : 50;",
              "  output_threshold_pct_fall : 50;", "  slew_lower_threshold_pct_rise : 10;",
              "  slew_upper_threshold_pct_rise : 90;", "  slew_lower_threshold_pct_fall : 10;",
              "  slew_upper_threshold_pct_fall : 90;"]
    for width, offset in sorted(widths):
        header += [f"  type (bus_{width}_{offset}) {{", "    base_type : array;", "    data_type : bit;",
                   f"    bit_width : {width};", f"    bit_from : {offset + width - 1};", f"    bit_to : {offset};",
                   "    downto : true;", "  }"]
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(header + cells + ["}"]) + "\n")


if __name__ == "__main__":
    main()
