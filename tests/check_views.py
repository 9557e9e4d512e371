#!/usr/bin/env python3
# usage: check_views.py VIEWS PORT_PATHS [NAME]
import bisect
import os
import re
import sys

import klayout.db as db

TOP = 'halftone_engine'
# each mode's Liberty view of a corner, held to the timer's own port paths of that mode and corner;
# a speed grade's views carry its NAME in place of the top's
VIEWS = {'func': '%s_%s.lib', 'shift': '%s_shift_%s.lib'}
CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']
PATHS = '%s.%s.tsv'
# the tables hold the setup and hold arcs to 0.01 ps; the clock-to-output arcs are interpolated
# linearly in load, and their late and early values stand a little apart from the timer's
TOLERANCE = {'setup': 0.0001, 'hold': 0.0001, 'late': 0.005, 'early': 0.005}
# the kit's GDS numbers of the routing layers, and the datatype of pin labels
LAYERS = {8: 'Metal1', 10: 'Metal2', 30: 'Metal3', 50: 'Metal4', 67: 'Metal5', 126: 'TopMetal1', 134: 'TopMetal2'}
LABEL = 25
MEMORIES = ['RM_IHPSG13_1P_512x64_c2_bm_bist', 'RM_IHPSG13_1P_256x64_c2_bm_bist']
OBSTRUCTED = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
SUPPLY_LAYER = 'TopMetal1'
# the edge of each interface in the integration notes, with every other pin on the south edge
EDGES = {'s_axis_': 'west', 's_axi_': 'west', 'm_axis_': 'east'}
# sampled ports of every interface and of test, which must compare in every mode and corner
# unless the mode holds them by case analysis
PORTS = ['s_axis_tdata[0]', 's_axis_tdata[47]', 's_axis_tdata[95]', 's_axis_tvalid', 's_axis_tready',
         'm_axis_tdata[0]', 'm_axis_tdata[63]', 'm_axis_tuser[2]', 'm_axis_tvalid', 'm_axis_tready',
         's_axi_awaddr[5]', 's_axi_wdata[3]', 's_axi_wdata[31]', 's_axi_wvalid', 's_axi_rdata[3]', 's_axi_rdata[31]',
         's_axi_bvalid', 's_axi_arready', 'scan_in[0]', 'scan_in[7]', 'scan_out[0]', 'scan_out[7]', 'scan_en', 'test_mode']
# the value at which each mode's case analysis holds a port, so that no path is timed from it
# and neither the timer nor the view may give it an arc
UNTIMED = {'func': {'scan_en': '0', 'test_mode': '0'}, 'shift': {'test_mode': '1'}}
# the resets are bounded by set_max_delay alone, which no arc against a clock states
UNCOMPARED = ['rst_core_n', 'rst_axi_n']


class CannotRun(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise CannotRun('no file %s' % path)
    with open(path) as handle:
        return handle.read()


def side(box, width, height, margin=0.0):
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (('west', x0 <= margin), ('east', x1 >= width - margin),
                                        ('south', y0 <= margin), ('north', y1 >= height - margin))
             if touches]
    return sides[0] if len(sides) == 1 else 'inside' if not sides else 'corner'


def read_lef(path):
    """Size, pins ({name: direction, use, shapes [(layer, box)]}) and obstructed layers of the macro."""
    text = read(path)
    macro = re.search(r'^MACRO %s\n(.*?)^END %s' % (TOP, TOP), text, re.M | re.S)
    if not macro:
        raise CannotRun('%s holds no MACRO %s' % (path, TOP))
    body = macro.group(1)
    size = re.search(r'^\s*SIZE ([\d.]+) BY ([\d.]+) ;', body, re.M)
    if not size:
        raise CannotRun('%s gives %s no SIZE' % (path, TOP))
    pins = {}
    for name, pin in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1\n', body, re.M | re.S):
        direction = re.search(r'DIRECTION (\w+) ;', pin)
        use = re.search(r'USE (\w+) ;', pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            if words[:1] == ['RECT']:
                if layer is None or len(words) != 6:
                    raise CannotRun('cannot read the shape of pin %s: %s' % (name, line.strip()))
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        if not direction or not use or not shapes:
            raise CannotRun('cannot read pin %s in %s' % (name, path))
        pins[name] = {'direction': direction.group(1).lower(), 'use': use.group(1).lower(), 'shapes': shapes}
    if body.count('\n  PIN ') != len(pins):
        raise CannotRun('read %d of the %d pins in %s' % (len(pins), body.count('\n  PIN '), path))
    obstruction = re.search(r'^  OBS\n(.*?)^  END\n', body, re.M | re.S)
    obstructed = sorted(set(re.findall(r'LAYER (\S+) ;', obstruction.group(1)))) if obstruction else []
    return float(size.group(1)), float(size.group(2)), pins, obstructed


def read_ports(path):
    """{port bit: direction} of the top module of the netlist."""
    text = read(path)
    module = re.search(r'^module %s\s*\((.*?)\);(.*?)^endmodule' % TOP, text, re.M | re.S)
    if not module:
        raise CannotRun('no module %s in %s' % (TOP, path))
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);', module.group(2), re.M):
        for name in names.replace(',', ' ').split():
            if width:
                high, low = (int(bit) for bit in re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            else:
                ports[name] = direction
    listed = set(module.group(1).replace(',', ' ').split())
    declared = {re.sub(r'\[\d+\]$', '', name) for name in ports}
    if listed != declared:
        raise CannotRun('the port list of %s and its declarations differ: %s' % (TOP, ' '.join(sorted(listed ^ declared))))
    return ports


def read_labels(path):
    """Top cell name, its size in um and {label: [(layer, x, y)]} of the pin labels in the GDS."""
    if not os.path.isfile(path):
        raise CannotRun('no file %s' % path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun('%s has %d top cells' % (path, len(tops)))
    top = tops[0]
    # every cell, the kit's cells and memories too, must have its layout merged in
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        raise CannotRun('%s holds cells without a layout: %s' % (path, ' '.join(ghosts[:10])))
    merged = [name for name in MEMORIES if layout.cell(name) is None or layout.cell(name).bbox().empty()]
    if merged:
        raise CannotRun('%s lacks the memory layouts %s' % (path, ' '.join(merged)))
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != LABEL or info.layer not in LAYERS:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.text_trans.disp
            labels.setdefault(shape.text_string, []).append((LAYERS[info.layer], position.x * layout.dbu, position.y * layout.dbu))
    box = top.dbbox()
    return top.name, box.width(), box.height(), labels


class Liberty:
    """Just enough of a Liberty reader for one cell's pins, arcs and table templates."""

    TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)

    def __init__(self, path):
        text = read(path)
        self.tokens = []
        at = 0
        while at < len(text):
            match = self.TOKEN.match(text, at)
            if not match:
                raise CannotRun('cannot read %s at character %d' % (path, at))
            word = match.group(0)
            at = match.end()
            if word.strip() and not word.startswith(('/*', '//', '\\')):
                self.tokens.append(word)
        self.at = 0
        self.library = self.group()
        templates = [group for group in self.library['groups'] if group['kind'] == 'lu_table_template']
        self.templates = {group['args'][0]: group for group in templates}
        cells = [group for group in self.library['groups'] if group['kind'] == 'cell' and group['args'][0] == TOP]
        if len(cells) != 1:
            raise CannotRun('%s holds no cell %s' % (path, TOP))
        self.pins = {}
        self.collect(cells[0])

    def collect(self, group):
        for child in group['groups']:
            if child['kind'] == 'pin':
                self.pins[child['args'][0]] = child
            self.collect(child)

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise CannotRun('the Liberty file ends early')
        word = self.tokens[self.at]
        if expected is not None and word != expected:
            raise CannotRun('Liberty: %s where %s belongs, near token %d' % (word, expected, self.at))
        self.at += 1
        return word

    def arguments(self):
        self.take('(')
        values = []
        while self.tokens[self.at] != ')':
            word = self.take()
            if word != ',':
                values.append(word.strip('"'))
        self.take(')')
        return values

    def group(self):
        kind = self.take()
        node = {'kind': kind, 'args': self.arguments(), 'attributes': {}, 'lists': {}, 'groups': []}
        self.take('{')
        while self.tokens[self.at] != '}':
            name = self.take()
            if self.tokens[self.at] == ':':
                self.take(':')
                value = []
                while self.tokens[self.at] != ';':
                    value.append(self.take())
                self.take(';')
                node['attributes'][name] = ' '.join(value).strip('"')
            elif self.tokens[self.at] == '(':
                at = self.at
                values = self.arguments()
                if self.tokens[self.at] == '{':
                    self.at = at - 1
                    node['groups'].append(self.group())
                else:
                    if self.tokens[self.at] == ';':
                        self.take(';')
                    node['lists'][name] = values
            else:
                raise CannotRun('Liberty: cannot read the statement %s near token %d' % (name, self.at))
        self.take('}')
        return node

    def value(self, table, point):
        """The table's value at point ({variable: value}), interpolated and extrapolated linearly."""
        template = self.templates.get(table['args'][0]) if table['args'] else None
        variables, indexes = [], []
        for number in (1, 2):
            variable = (template or {'attributes': {}})['attributes'].get('variable_%d' % number)
            if variable is None:
                continue
            index = table['lists'].get('index_%d' % number) or template['lists'].get('index_%d' % number)
            if not index:
                raise CannotRun('no index_%d for the table %s' % (number, table['args']))
            variables.append(variable)
            indexes.append([float(word) for word in index[0].split(',')])
        rows = [[float(word) for word in row.split(',')] for row in table['lists'].get('values', [])]
        if not rows:
            raise CannotRun('a table without values')
        if not variables:
            return rows[0][0]
        if any(variable not in point for variable in variables):
            raise CannotRun('no value given for %s' % ' or '.join(variables))

        def weights(index, value):
            if len(index) == 1:
                return [(0, 1.0)]
            at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            share = (value - index[at]) / (index[at + 1] - index[at])
            return [(at, 1 - share), (at + 1, share)]

        if len(variables) == 1:
            line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return sum(line[at] * weight for at, weight in weights(indexes[0], point[variables[0]]))
        return sum(rows[first][second] * first_weight * second_weight
                   for first, first_weight in weights(indexes[0], point[variables[0]])
                   for second, second_weight in weights(indexes[1], point[variables[1]]))

    def arcs(self, pin, load):
        """The pin's setup, hold and clock-to-output arcs as {(check, port edge, clock, clock edge): value},
        at zero transitions and, at an output, at the load plus the pin's own capacitance, with the
        timing types of its other arcs."""
        if pin not in self.pins:
            raise CannotRun('no pin %s in the Liberty cell' % pin)
        found, other = {}, set()
        attributes = self.pins[pin]['attributes']
        for timing in self.pins[pin]['groups']:
            if timing['kind'] != 'timing':
                continue
            kind = timing['attributes'].get('timing_type', 'combinational')
            clock = timing['attributes'].get('related_pin')
            constraint = re.fullmatch(r'(setup|hold)_(rising|falling)', kind)
            delay = re.fullmatch(r'(rising|falling)_edge', kind)
            if not (constraint or delay) or not clock:
                other.add(kind)
                continue
            for table in timing['groups']:
                edge = re.fullmatch(r'(rise|fall)_constraint' if constraint else r'cell_(rise|fall)', table['kind'])
                if not edge:
                    continue
                if constraint:
                    check, clock_edge = constraint.group(1), constraint.group(2)
                    point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}
                else:
                    # the views give early delays in the groups with an sdf_cond, late ones in the others
                    check, clock_edge = 'early' if 'sdf_cond' in timing['attributes'] else 'late', delay.group(1)
                    # the chip's timer adds the pin's own capacitance to the load of the net
                    own = attributes.get('%s_capacitance' % edge.group(1), attributes.get('capacitance'))
                    if own is None:
                        raise CannotRun('output pin %s has no capacitance' % pin)
                    point = {'input_net_transition': 0.0, 'total_output_net_capacitance': load + float(own)}
                key = (check, edge.group(1), clock, {'rising': 'rise', 'falling': 'fall'}[clock_edge])
                value = self.value(table, point)
                worse = min if check == 'early' else max
                found[key] = worse(found.get(key, value), value)
        return found, other


def read_paths(path):
    """Mode, corner, constraints and the timer's worst arc of each port, from a port_paths.tcl table."""
    text = read(path)
    table = {'arcs': {}, 'direction': {}}
    ended = False
    for line in text.splitlines():
        fields = line.split('\t')
        try:
            if ended:
                raise ValueError
            if fields[0] in ('mode', 'corner', 'constraints', 'parasitics') and len(fields) == 2:
                table[fields[0]] = fields[1]
            elif fields[0] == 'arc' and len(fields) == 10:
                port, direction, check, edge, clock, clock_edge, value, start, end = fields[1:]
                table['direction'][port] = direction
                table['arcs'].setdefault(port, {})[(check, edge, clock, clock_edge)] = (float(value), start, end)
            elif (fields[0], len(fields)) in (('other', 5), ('none', 3)):
                # ports with paths of other kinds only, or with none
                table['direction'][fields[1]] = fields[2]
            elif fields == ['end']:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CannotRun('cannot read this line of %s: %s' % (path, line.strip()))
    if not ended or any(name not in table for name in ('mode', 'corner', 'constraints')):
        raise CannotRun('%s is not a whole table of port paths' % path)
    return table


def read_constraints(path):
    """The derate on cells and nets, early and late, the load on the outputs and the ports held by
    case analysis, from the mode's SDC."""
    text = read(path)
    derates = {}
    for timing, kind, value in re.findall(r'^set_timing_derate -(early|late) -(cell_delay|net_delay) (\S+)\s*$', text, re.M):
        derates.setdefault(timing, set()).add(float(value))
    loads = re.findall(r'^set_load (\S+) \[all_outputs\]\s*$', text, re.M)
    # only one early and one late derate for every cell and net, and one load, is understood
    if any(len(derates.get(timing, ())) != 1 for timing in ('early', 'late')) or \
            len(re.findall(r'^\s*set_timing_derate', text, re.M)) != 4 or len(loads) != 1 or \
            len(re.findall(r'^\s*set_load', text, re.M)) != 1:
        raise CannotRun('%s sets other derates or loads than one for each of early, late and the outputs' % path)
    cases = dict((port, value) for value, port in re.findall(r'^set_case_analysis ([01]) \[get_ports (\w+)\]\s*$', text, re.M))
    return {timing: derates[timing].pop() for timing in ('early', 'late')}, float(loads[0]), cases


def compare(liberty, timer, derates, load, cases, mode, corner, fail):
    """Each port's Liberty arcs against the timer's own arcs at the port; the worst difference."""
    worst = (0.0, None)
    compared = untimed = 0
    # a wrong view fails at nearly every arc, so only its first findings are listed
    findings = []

    def finding(message):
        findings.append(message)
        if len(findings) <= 10:
            fail(message)

    print('%s %s: the Liberty view against the timer\'s port paths' % (mode, corner))
    print('%-18s %-5s %-4s %-8s %9s %9s %9s %8s' % ('port', 'arc', 'edge', 'clock', 'Liberty', 'as timed', 'timer', 'apart ps'))
    for port in sorted(timer['direction']):
        if port in UNCOMPARED:
            print('%-18s not compared: bounded by set_max_delay alone' % port)
            continue
        found, other = liberty.arcs(port, load if timer['direction'][port] == 'output' else 0.0)
        paths = timer['arcs'].get(port, {})
        if port in UNTIMED[mode]:
            print('%-18s no path in %s: held at %s by case analysis' % (port, mode, UNTIMED[mode][port]))
            if cases.get(port) != UNTIMED[mode][port]:
                finding('%s %s: the constraints do not hold %s at %s' % (mode, corner, port, UNTIMED[mode][port]))
            if paths or found:
                finding('%s %s: %s has %d timer and %d Liberty arcs, though held by case analysis' % (mode, corner, port, len(paths), len(found)))
            continue
        if not paths and not found:
            if port in PORTS:
                finding('%s %s: the sampled port %s has no timer path and no Liberty arc' % (mode, corner, port))
            untimed += 1
            continue
        for key in sorted(set(found) - set(paths)):
            finding('%s %s: the Liberty %s arc of %s (%s, %s %s) has no timer path' % ((mode, corner, key[0], port) + key[1:]))
        lines = {}
        for key in sorted(paths):
            check, edge, clock, clock_edge = key
            value, start, end = paths[key]
            if key not in found:
                finding('%s %s: the timer\'s %s path from %s to %s (%s, %s %s) has no Liberty arc'
                        % (mode, corner, check, start, end, edge, clock, clock_edge))
                continue
            compared += 1
            # the delay arcs carry no derate of their own, so the mode's derate is applied, as the chip's timer does
            timed = found[key] * derates[check] if check in derates else found[key]
            apart = timed - value
            if abs(apart) > abs(worst[0]):
                worst = (apart, '%s %s %s' % (port, check, edge))
            if abs(apart) > TOLERANCE[check]:
                finding('%s %s: the Liberty %s arc of %s (%s, %s) is %.2f ps from the timer\'s (%s to %s), over %.1f ps'
                        % (mode, corner, check, port, edge, clock, apart * 1000, start, end, TOLERANCE[check] * 1000))
            line = '%-18s %-5s %-4s %-8s %9.4f %9.4f %9.4f %8.2f' % (port, check, edge, clock, found[key], timed, value, apart * 1000)
            if port in PORTS and abs(apart) >= abs(lines.get(check, (0.0, ''))[0]):
                lines[check] = (apart, line)
        for check in sorted(lines):
            print(lines[check][1])
        if other and port in PORTS:
            print('%-18s also has Liberty arcs not compared: %s' % (port, ' '.join(sorted(other))))
    missing = [port for port in PORTS if port not in timer['direction']]
    if missing:
        raise CannotRun('the timer gives no line for %s in %s at %s' % (' '.join(missing), mode, corner))
    if len(findings) > 10:
        fail('%s %s: %d findings in all, the first 10 listed' % (mode, corner, len(findings)))
    if not compared:
        fail('%s %s: no arc compared' % (mode, corner))
    print('%s %s: %d arcs compared, %d ports without an arc in either, worst difference %.2f ps%s'
          % (mode, corner, compared, untimed, worst[0] * 1000, ' (%s)' % worst[1] if worst[1] else ''))
    return compared, worst


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit('usage: check_views.py VIEWS PORT_PATHS [NAME]')
    views, port_paths = sys.argv[1:3]
    base = sys.argv[3] if len(sys.argv) == 4 else TOP
    failures = []

    def fail(message):
        failures.append(message)
        print('FAIL %s' % message)

    width, height, pins, obstructed = read_lef(os.path.join(views, TOP + '.lef'))
    ports = read_ports(os.path.join(views, TOP + '.v'))
    top, gds_width, gds_height, labels = read_labels(os.path.join(views, TOP + '.gds'))
    print('lef %d pins, netlist %d ports, gds %d labels' % (len(pins), len(ports), len(labels)))

    # outline and layers of the abstract
    if top != TOP:
        fail('the GDS top cell is %s' % top)
    if abs(gds_width - width) > 0.01 or abs(gds_height - height) > 0.01:
        fail('the GDS is %.2f by %.2f um, the LEF %.2f by %.2f' % (gds_width, gds_height, width, height))
    if obstructed != OBSTRUCTED:
        fail('obstructions on %s, not on %s' % (' '.join(obstructed) or 'no layer', ' '.join(OBSTRUCTED)))

    # LEF pins against the netlist ports
    signals = {name: pin for name, pin in pins.items() if pin['use'] not in ('power', 'ground')}
    for name in sorted(set(ports) - set(signals)):
        fail('port %s of the netlist has no LEF pin' % name)
    for name in sorted(set(signals) - set(ports)):
        fail('LEF pin %s is no port of the netlist' % name)
    for name in sorted(set(signals) & set(ports)):
        if signals[name]['direction'] != ports[name]:
            fail('pin %s is %s in the LEF and %s in the netlist' % (name, signals[name]['direction'], ports[name]))

    # every pin layer and side against the GDS labels
    for name, pin in sorted(pins.items()):
        layers = {layer for layer, box in pin['shapes']}
        if pin['use'] in ('power', 'ground'):
            if layers != {SUPPLY_LAYER}:
                fail('supply pin %s is on %s' % (name, ' '.join(sorted(layers))))
        else:
            edge = next((edge for prefix, edge in EDGES.items() if name.startswith(prefix)), 'south')
            edges = {side(box, width, height) for layer, box in pin['shapes']}
            if 'TopMetal2' in layers or edges != {edge}:
                fail('signal pin %s is on %s at the %s edge, not below TopMetal2 at the %s edge'
                     % (name, ' '.join(sorted(layers)), ' '.join(sorted(edges)), edge))
        if name not in labels:
            fail('LEF pin %s has no label in the GDS' % name)
            continue
        for layer, x, y in labels[name]:
            within = [box for shape_layer, box in pin['shapes']
                      if shape_layer == layer and box[0] - 0.005 <= x <= box[2] + 0.005 and box[1] - 0.005 <= y <= box[3] + 0.005]
            if not within:
                fail('label %s on %s at (%.3f, %.3f), %s edge, lies on no shape of its LEF pin (%s)'
                     % (name, layer, x, y, side((x, y, x, y), width, height, 1.0),
                        ', '.join('%s %s edge' % (shape_layer, side(box, width, height)) for shape_layer, box in pin['shapes'][:2])))
    for name in sorted(set(labels) - set(pins)):
        fail('GDS label %s is no LEF pin' % name)

    # each mode's and corner's Liberty arcs against the timer's own port paths
    summary = []
    for mode in VIEWS:
        for corner in CORNERS:
            view = VIEWS[mode] % (base, corner)
            liberty = Liberty(os.path.join(views, view))
            # the arcs of the two modes hardly differ, so the library name and conditions tell the views apart
            name = view[:-len('.lib')]
            voltage, below, temperature = re.search(r'_(\d+p\d+)V_(m?)(\d+)C$', corner).groups()
            conditions = (float(voltage.replace('p', '.')), float(temperature) * (-1 if below else 1))
            header = liberty.library['attributes']
            stated = (float(header.get('nom_voltage', 'nan')), float(header.get('nom_temperature', 'nan')))
            if liberty.library['args'] != [name] or stated != conditions:
                fail('%s is library %s at %s V and %s C, not %s at %.2f V and %.0f C'
                     % (view, ' '.join(liberty.library['args']), header.get('nom_voltage'),
                        header.get('nom_temperature'), name, conditions[0], conditions[1]))
            timer = read_paths(os.path.join(port_paths, PATHS % (mode, corner)))
            if (timer['mode'], timer['corner']) != (mode, corner):
                raise CannotRun('the port paths of %s at %s hold %s at %s' % (mode, corner, timer['mode'], timer['corner']))
            derates, load, cases = read_constraints(timer['constraints'])
            summary.append((mode, corner) + compare(liberty, timer, derates, load, cases, mode, corner, fail))
    print('%-6s %-16s %6s %10s  %s' % ('mode', 'corner', 'arcs', 'worst ps', 'at'))
    for mode, corner, compared, (apart, where) in summary:
        print('%-6s %-16s %6d %10.2f  %s' % (mode, corner, compared, apart * 1000, where or ''))

    if failures:
        print('views check fails: %d findings' % len(failures))
        sys.exit(1)
    print('views check passes')


if __name__ == '__main__':
    try:
        main()
    except (CannotRun, ValueError, IndexError, KeyError) as error:
        print('FAIL cannot run: %s' % error)
        print('views check fails: it could not run')
        sys.exit(1)
