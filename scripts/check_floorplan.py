import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# TARGETS
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHAINS = 8
TOP_SIGNAL_LAYER = 7
SLVT_MAX_PCT = 25.0
CHANNEL_UM = (15.0, 17.5)
LUT_BANKS = 8

SIDES = {"pix_in_": "west", "pix_out_": "east", "grid_": "north", "scan_": "south", "rst_n": "south", "clk": "south"}
MIRRORED = {"N": False, "S": False, "FN": True, "FS": True}  # about the y axis, for R0 and R180 alike


def read_config(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match and "$" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Design:
    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.routed_layers = set()
        with open(path) as file:
            text = file.read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.scale for value in die]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count_x * step_x) / self.scale))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._special(self._section(text, "SPECIALNETS"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        return [statement.strip() for statement in section.split(";") if statement.strip().startswith("-")]

    @staticmethod
    def name(text):
        return text.replace("\\", "")

    def _components(self, section):
        for statement in self._statements(section):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
            if not match:
                name, master = statement.split()[1:3]
                self.components[self.name(name)] = (master, None, None, None, "UNPLACED")
                continue
            name, master, status, x, y, orient = match.groups()
            self.components[self.name(name)] = (master, int(x) / self.scale, int(y) / self.scale, orient, status)

    def _pins(self, section):
        for statement in self._statements(section):
            name = self.name(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if not layer or not place:
                self.pins[name] = None
                continue
            self.pins[name] = (layer.group(1), int(place.group(1)) / self.scale, int(place.group(2)) / self.scale)

    def _special(self, section):
        for statement in self._statements(section):
            name = statement.split()[1]
            for layer in re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+)", statement):
                self.special_layers[name].add(layer)

    def _nets(self, section):
        for statement in self._statements(section):
            name = self.name(statement.split()[1])
            self.nets[name] = [(self.name(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", statement):
                self.routed_layers.add(layer)


class Checker:
    def __init__(self, design, sizes, settings):
        self.design = design
        self.sizes = sizes
        self.settings = settings
        self.failures = 0

    def report(self, name, faults, detail):
        if faults:
            self.failures += 1
            print(f"FAIL {name}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        else:
            print(f"PASS {name}: {detail}")

    def box(self, name):
        master, x, y, orient, status = self.design.components[name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self):
        rows = self.design.rows
        height = 0.27
        return (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + height)

    def srams(self):
        master = self.settings["SRAM_MASTER"]
        banks, grids, others = {}, [], []
        for name, (cell, *_rest) in self.design.components.items():
            if cell != master:
                continue
            index = re.search(r"bank[^0-9]*([0-9]+)", name, re.I)
            if "grid" in name.lower():
                grids.append(name)
            elif index:
                banks[int(index.group(1))] = name
            else:
                others.append(name)
        return banks, grids, others

    def outline(self):
        x0, y0, x1, y1 = self.design.die
        width, height = x1 - x0, y1 - y0
        aspect = width / height
        faults = [] if abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE else [f"die {width:.3f} x {height:.3f} um is {aspect:.3f}:1, not 3:2"]
        self.report("outline", faults, f"die {width:.3f} x {height:.3f} um, {aspect:.3f}:1")

    def utilization(self):
        x0, y0, x1, y1 = self.core()
        area = 0.0
        missing = set()
        for name, (master, *_rest) in self.design.components.items():
            # Filler and decap cells of a routed layout fill the free rows.
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master not in self.sizes:
                missing.add(master)
                continue
            width, height = self.sizes[master]
            area += width * height
        percent = 100 * area / ((x1 - x0) * (y1 - y0))
        faults = [f"no LEF size for {sorted(missing)[:5]}"] if missing else []
        if "UTILIZATION_CEILING" not in self.settings:
            sys.exit("check_floorplan: the settings give no UTILIZATION_CEILING")
        ceiling = float(self.settings["UTILIZATION_CEILING"])
        if percent > ceiling:
            faults.append(f"{percent:.1f}% of the core, over the ceiling of {ceiling:g}%")
        self.report("utilization", faults, f"{percent:.1f}% of the {x1 - x0:.3f} x {y1 - y0:.3f} um core (cells, taps and SRAMs), "
                                           f"ceiling {ceiling:g}%")

    def macros(self):
        banks, grids, others = self.srams()
        faults = [f"SRAM {name} is neither a bank nor the grid buffer" for name in others]
        if sorted(banks) != list(range(LUT_BANKS)):
            faults.append(f"LUT banks found: {sorted(banks)}")
        if len(grids) != 1:
            faults.append(f"{len(grids)} grid buffers found")
        if faults:
            return self.report("macros", faults, "")
        core = self.core()
        boxes = [self.box(banks[index]) for index in range(LUT_BANKS)]
        for index, name in banks.items():
            status, orient = self.design.components[name][4], self.design.components[name][3]
            if status not in ("FIXED", "FIRM"):
                faults.append(f"bank {index} is {status}")
            if orient not in MIRRORED or MIRRORED[orient] != (index % 2 == 0):
                faults.append(f"bank {index} is {orient}, so its pins face {'east' if MIRRORED.get(orient) else 'west'}")
            if abs(boxes[index][1] - core[1]) > 1e-3:
                faults.append(f"bank {index} is not flush with the core's south edge")
        if abs(boxes[-1][2] - core[2]) > 1e-3:
            faults.append("the LUT row is not flush with the core's east edge")
        for index in range(LUT_BANKS - 1):
            gap = boxes[index + 1][0] - boxes[index][2]
            if index % 2 == 0 and not CHANNEL_UM[0] <= gap <= CHANNEL_UM[1]:
                faults.append(f"channel between banks {index} and {index + 1} is {gap:.3f} um")
            if index % 2 == 1 and abs(gap) > 1e-3:
                faults.append(f"banks {index} and {index + 1} stand {gap:.3f} um apart, not back to back")
        grid = self.box(grids[0])
        grid_orient = self.design.components[grids[0]][3]
        if abs(grid[3] - core[3]) > 1e-3:
            faults.append("the grid buffer is not at the core's north edge")
        if grid[2] > boxes[0][0]:
            faults.append("the grid buffer is not west of the LUT row")
        if not MIRRORED.get(grid_orient):
            faults.append(f"the grid buffer is {grid_orient}, so its pins face west")
        channels = [f"{boxes[2 * pair + 1][0] - boxes[2 * pair][2]:.2f}" for pair in range(LUT_BANKS // 2)]
        self.report("macros", faults, f"banks 0-7 west to east, pins facing channels of {', '.join(channels)} um; grid buffer north-west, pins east")

    def keepouts(self):
        halo = float(self.settings["MACRO_HALO"]) - 1e-3
        master = self.settings["SRAM_MASTER"]
        macros = [self.box(name) for name, (cell, *_rest) in self.design.components.items() if cell == master]
        faults = []
        for index, first in enumerate(macros):
            for second in macros[index + 1:]:
                if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                    faults.append("two SRAMs overlap")
        for name, (cell, x, y, orient, status) in self.design.components.items():
            if cell == master or x is None:
                continue
            cell_box = self.box(name)
            for macro in macros:
                if (cell_box[0] < macro[2] + halo and macro[0] - halo < cell_box[2] and
                        cell_box[1] < macro[3] + halo and macro[1] - halo < cell_box[3]):
                    faults.append(f"{name} lies within {halo + 1e-3} um of an SRAM")
                    break
        self.report("keep-outs", faults, f"no cell within {halo + 1e-3} um of an SRAM, no SRAMs overlap")

    def pin_sides(self):
        x0, y0, x1, y1 = self.design.die
        banks, grids, _ = self.srams()
        row = [self.box(banks[index]) for index in range(LUT_BANKS)] if sorted(banks) == list(range(LUT_BANKS)) else []
        faults = []
        counts = defaultdict(int)
        for name, pin in self.design.pins.items():
            if name in ("VDD", "VSS"):
                continue
            wanted = next((side for prefix, side in SIDES.items() if name.startswith(prefix)), None)
            if pin is None:
                faults.append(f"pin {name} is not placed")
                continue
            layer, x, y = pin
            side = {abs(x - x0): "west", abs(x1 - x): "east", abs(y - y0): "south", abs(y1 - y): "north"}[min(abs(x - x0), abs(x1 - x), abs(y - y0), abs(y1 - y))]
            counts[side] += 1
            if side != wanted:
                faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
            elif row and name.startswith("pix_out_") and y < row[0][3]:
                faults.append(f"pin {name} is beside the LUT row")
            elif row and (name.startswith("scan_") or name == "rst_n") and x > row[0][0]:
                faults.append(f"pin {name} is under the LUT row")
        if row and "clk" in self.design.pins and self.design.pins["clk"]:
            centre = (x0 + x1) / 2
            channels = [(row[2 * pair][2], row[2 * pair + 1][0]) for pair in range(LUT_BANKS // 2)]
            middle = min(channels, key=lambda channel: abs((channel[0] + channel[1]) / 2 - centre))
            if not middle[0] < self.design.pins["clk"][1] < middle[1]:
                faults.append("clk is not in the LUT row's channel nearest the die's centre")
        sides = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
        self.report("pin sides", faults, f"{sides}; clk in the middle channel")

    def chains(self):
        # Spare flops (SPARE_NAMES) are scan flops on no chain, with every input tied.
        spare = self.settings.get("SPARE_NAMES", "")
        spares = {name for name in self.design.components if spare and fnmatch.fnmatchcase(name, spare)}
        flops = {name for name, (master, *_rest) in self.design.components.items()
                 if master.startswith("SDF") and name not in spares}
        plain = [name for name, (master, *_rest) in self.design.components.items() if master.startswith(("DFF", "DLL", "DHL"))]
        pin_net = {}
        for net, pins in self.design.nets.items():
            for pin in pins:
                pin_net[pin] = net
        faults = [f"{name} is not a scan flop" for name in plain]

        def next_stage(net):
            # Scan inputs and the next net, through buffers and inverters that repair may have put on the chain.
            found, nets, seen = [], [net], set()
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                for inst, pin in self.design.nets.get(net, []):
                    master = self.design.components.get(inst, ("",))[0]
                    if pin == "SI" and inst in flops:
                        found.append(inst)
                    elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and (inst, "Y") in pin_net:
                        nets.append(pin_net[(inst, "Y")])
            return found, seen

        # A routed layout has a buffer on every port, so rst_n is traced through
        # buffers to the synchronizer's first stage.
        first_stage = None
        reset_nets = [pin_net.get(("PIN", "rst_n"))]
        while reset_nets and first_stage is None:
            reset_net = reset_nets.pop()
            for inst, pin in self.design.nets.get(reset_net, []):
                master = self.design.components.get(inst, ("",))[0]
                if pin == "D" and inst in flops:
                    first_stage = inst
                elif master.startswith(("BUF", "HB")) and pin == "A" and (inst, "Y") in pin_net:
                    reset_nets.append(pin_net[(inst, "Y")])
        if first_stage is None:
            faults.append("no scan flop samples rst_n")
        chained = set()
        lengths = []
        for chain in range(CHAINS):
            net = pin_net.get(("PIN", f"scan_in[{chain}]"))
            length, last = 0, None
            while net:
                found, seen = next_stage(net)
                outputs = [pin for candidate in seen for inst, pin in self.design.nets[candidate] if inst == "PIN" and pin.startswith("scan_out")]
                if outputs and not found:
                    if outputs != [f"scan_out[{chain}]"]:
                        faults.append(f"chain {chain} ends at {outputs}")
                    break
                if len(found) != 1:
                    faults.append(f"chain {chain} forks or breaks after {length} flops ({len(found)} scan inputs)")
                    break
                last = found[0]
                if last in chained:
                    faults.append(f"chain {chain} loops at {last}")
                    break
                chained.add(last)
                length += 1
                net = pin_net.get((last, "QN"))
            else:
                faults.append(f"chain {chain} has no scan input net")
            if last is not None and last == first_stage:
                faults.append(f"chain {chain} ends on the reset synchronizer's first stage")
            lengths.append(length)
        missing = flops - chained
        if missing:
            faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        spare_flops = sum(1 for name in spares if self.design.components[name][0].startswith("SDF"))
        self.report("scan chains", faults, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} flops in all"
                    f", {spare_flops} spare flops on none")

    def layers(self):
        faults = []
        for setting in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
            top = int(re.search(r"M(\d+)$", self.settings[setting]).group(1))
            if top > TOP_SIGNAL_LAYER:
                faults.append(f"{setting} = {self.settings[setting]} reaches above M{TOP_SIGNAL_LAYER}")
        for name, pin in self.design.pins.items():
            if pin and name not in ("VDD", "VSS") and int(pin[0][1:]) > TOP_SIGNAL_LAYER:
                faults.append(f"pin {name} is on {pin[0]}")
        high = {f"M{number}" for number in range(TOP_SIGNAL_LAYER + 1, 10)}
        if self.design.routed_layers & high:
            faults.append(f"signal wires on {sorted(self.design.routed_layers & high)}")
        for net, layers in self.design.special_layers.items():
            if layers & high and net not in ("VDD", "VSS"):
                faults.append(f"special net {net} on {sorted(layers & high)}")
        supplies = sorted(self.design.special_layers["VDD"] | self.design.special_layers["VSS"])
        if not {"M8", "M9"} <= set(supplies):
            faults.append(f"the supply mesh has no M8 and M9 straps (layers {supplies})")
        self.report("routing layers", faults, f"signals M1-M{TOP_SIGNAL_LAYER} ({self.settings['SIGNAL_LAYERS']}, clock {self.settings['CLOCK_LAYERS']}), supplies on {', '.join(supplies)}")

    def vt_mix(self):
        counts = defaultdict(int)
        for master, *_rest in self.design.components.values():
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if match:
                counts[match.group(1)] += 1
        total = sum(counts.values())
        share = 100 * counts["SL"] / total if total else 100
        faults = [] if share <= SLVT_MAX_PCT else [f"SLVT is {share:.1f}% of the cells, over {SLVT_MAX_PCT}%"]
        mix = ", ".join(f"{vt}VT {100 * counts[vt] / total:.1f}%" for vt in ("L", "R", "SL")) if total else "no cells"
        mix += f" of {total} logic cells, taps aside"
        self.report("Vt mix", faults, mix)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()
    checker = Checker(Design(options.def_file), read_lef_sizes(options.lef), read_config(options.config))
    for check in (checker.outline, checker.utilization, checker.macros, checker.keepouts, checker.pin_sides,
                  checker.chains, checker.layers, checker.vt_mix):
        check()
    print(f"{checker.failures} of 8 checks failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
