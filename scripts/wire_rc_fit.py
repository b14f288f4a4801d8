#!/usr/bin/env python3
"""Wire values for flow/wire_rc.tcl, fitted to a run's extraction.

Run from the project's root: python3 scripts/wire_rc_fit.py BUILD OUT, where
BUILD is the run's build folder and OUT a scratch folder. It prints the
set_layer_rc and set_wire_rc values that flow/wire_rc.tcl holds.
"""

import os
import pickle
import re
import subprocess
import sys

import numpy

METALS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4']
UNITS = {'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}


def read_spef(path):
    """Return {net: [capacitance in fF, sum of resistances in ohm]}."""
    names = {}
    nets = {}
    capacitance_unit = resistance_unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                words = line.split()
                capacitance_unit = float(words[1]) * UNITS[words[2]]
            elif line.startswith('*R_UNIT'):
                words = line.split()
                resistance_unit = float(words[1]) * UNITS[words[2]]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line.startswith('*') and len(line.split()) == 2 \
                    and not line.startswith('*D_NET'):
                index, name = line.split()
                names[index] = name.replace('\\', '')
            elif line.startswith('*D_NET'):
                words = line.split()
                net = names.get(words[1], words[1]).replace('\\', '')
                nets[net] = [float(words[2]) * capacitance_unit, 0.0]
                section = None
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                section = None
            elif section == 'res':
                words = line.split()
                if len(words) >= 4:
                    nets[net][1] += float(words[3]) * resistance_unit
    return nets


def spef_scale(path):
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                words = line.split()
                return float(words[1]) * UNITS[words[2]] / 1e3
    sys.exit(f'FAIL wire fit: no C_UNIT in {path}')


def read_def_lengths(path):
    """Return {net: {layer: routed um, via: cuts}} from a DEF's NETS section."""
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    units = 1000.0
    nets = {}
    with open(path) as design:
        for line in design:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                break
        net = None
        for line in design:
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                nets[net] = {}
                continue
            if not (text.startswith('+ ROUTED') or text.startswith('NEW')):
                continue
            words = text.split()
            layer = words[2] if words[0] == '+' else words[1]
            body = text[text.index(layer) + len(layer):]
            if 'RECT' in body:
                continue
            corners = []
            x = y = None
            for x_text, y_text in point.findall(body):
                x = x if x_text == '*' else float(x_text)
                y = y if y_text == '*' else float(y_text)
                corners.append((x, y))
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(corners, corners[1:])) / units
            if length:
                nets[net][layer] = nets[net].get(layer, 0.0) + length
            tail = body[body.rfind(')') + 1:].split()
            if tail and tail[0] != ';' and not tail[0].startswith('+'):
                via = tail[0].split('_')[0]
                nets[net][via] = nets[net].get(via, 0) + 1
    return nets


def run_estimates(odb, kind, out):
    log = os.path.join(out, f'lengths_{kind}.log')
    print(f'Estimating {kind} lengths on {odb}', flush=True)
    environment = dict(os.environ, WIRE_ODB=odb, WIRE_KIND=kind, WIRE_OUT=out,
                       FLOW_HOME=os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                       PDK_ROOT=os.environ.get('PDK_ROOT', '/opt/pdk'))
    with open(log, 'w') as output:
        status = subprocess.call(['openroad', '-no_init', '-exit', '-threads', '1',
                                  'scripts/wire_rc_lengths.tcl'], env=environment,
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f'FAIL wire fit: the {kind} estimate stopped, see {log}')


def tcl_number(value):
    return f'{value:.2e}'.replace('e-0', 'e-')


def fit(matrix, target):
    values, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if (values <= 0).any():
        sys.exit(f'FAIL wire fit: a fitted value is not positive ({values})')
    return values


def compare(label, predicted, target, selection):
    ratio = predicted[selection].sum() / target[selection].sum()
    error = numpy.median(numpy.abs(predicted[selection] - target[selection]) /
                         numpy.maximum(target[selection], 1e-9))
    print(f'  {label:44s} total ratio {ratio:5.3f}, median error {error:5.1%}')


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: wire_rc_fit.py BUILD OUT')
    build, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)
    results = os.path.join(build, 'flow/results/ihp-sg13g2/nurbs_chip/base')
    parasitics = os.path.join(build, 'signoff/full/parasitics')

    # Estimate every layer's length and via count on the global routes and
    # on the placement of the routed database
    run_estimates(os.path.join(results, '5_1_grt.odb'), 'global', out)
    global_estimates = [read_spef(os.path.join(out, f'global_{level}.spef')) for level in range(1, 6)]
    run_estimates(os.path.join(results, '6_final.odb'), 'placement', out)
    placement = read_spef(os.path.join(out, 'placement.spef'))
    clock_nets = {line.strip().replace('\\', '') for line in open(os.path.join(out, 'clock_nets.txt'))}

    # Read the sign-off's slow extraction and the routed lengths
    print('Reading the sign-off extraction and the routed DEF', flush=True)
    slow_spef = os.path.join(parasitics, 'slow_1p08V_125C.spef')
    extracted = read_spef(slow_spef)
    fast_scale = spef_scale(os.path.join(parasitics, 'fast_1p32V_m40C.spef')) / spef_scale(slow_spef)
    routed = read_def_lengths(os.path.join(build, 'signoff/full/layout/final.def'))

    names = [net for net in extracted if net in routed and net in global_estimates[1] and net in placement]
    capacitance = numpy.array([extracted[net][0] for net in names])
    resistance = numpy.array([extracted[net][1] for net in names])
    global_lengths = numpy.array([[global_estimates[level][net][0] / 1e3 for level in range(1, 5)] for net in names])
    global_vias = numpy.array([[global_estimates[level][net][1] / 1e3 for level in range(0, 4)] for net in names])
    routed_lengths = numpy.array([[routed[net].get(layer, 0.0) for layer in METALS] for net in names])
    routed_vias = numpy.array([[routed[net].get(via, 0) for via in VIAS] for net in names])
    steiner = numpy.array([placement[net][0] / 1e3 for net in names])
    clock = numpy.array([net in clock_nets for net in names])
    every = numpy.ones(len(names), dtype=bool)
    long_nets = global_lengths.sum(1) > 500
    print(f'Nets: {len(names)}, {clock.sum()} clock nets, {long_nets.sum()} over 500 um')
    print('Length (m) routed:', ' '.join(f'{layer} {length / 1e6:.3f}' for layer, length in zip(METALS, routed_lengths.sum(0))))
    print('Length (m) global:', ' '.join(f'{layer} {length / 1e6:.3f}' for layer, length in zip(METALS, global_lengths.sum(0))))
    print('Cuts routed:', ' '.join(f'{via} {count:.0f}' for via, count in zip(VIAS, routed_vias.sum(0))))
    print('Vias counted by the global estimate:', ' '.join(f'{via} {count:.0f}' for via, count in zip(VIAS, global_vias.sum(0))))

    # Fit against the routed wires, for the extraction's own values per layer
    routed_capacitance = fit(routed_lengths, capacitance)
    routed_resistance = fit(numpy.hstack([routed_lengths, routed_vias]), resistance)
    print('Extraction per routed um at slow:', ' '.join(f'{layer} {value:.4f} fF' for layer, value in zip(METALS, routed_capacitance)))
    print('Extraction per routed um and cut:', ' '.join(f'{name} {value:.3f} ohm' for name, value in zip(METALS + VIAS, routed_resistance)))

    # Fit against the global routes, for the estimate
    layer_capacitance = fit(global_lengths, capacitance)
    layer_resistance = fit(numpy.hstack([global_lengths, global_vias]), resistance)
    platform_capacitance = numpy.array([1.69121e-4, 1.82832e-4, 1.66454e-4, 8.57431e-5]) * 1e3
    platform_resistance = numpy.array([2.53519e-3, 1.54329e-3, 6.31424e-4, 6.84051e-4, 2e-3, 2e-3, 2e-3, 2e-3]) * 1e3
    global_matrix = numpy.hstack([global_lengths, global_vias])
    print('Global-route estimate against the slow extraction:')
    for label, selection in (('every net', every), ('nets over 500 um', long_nets), ('clock nets', clock)):
        compare(f'platform capacitance, {label}', global_lengths @ platform_capacitance, capacitance, selection)
        compare(f'fitted capacitance, {label}', global_lengths @ layer_capacitance, capacitance, selection)
        compare(f'platform resistance, {label}', global_matrix @ platform_resistance, resistance, selection)
        compare(f'fitted resistance, {label}', global_matrix @ layer_resistance, resistance, selection)

    # Fit the placement estimate, signal and clock nets apart
    wire = {}
    for kind, selection in (('signal', ~clock), ('clock', clock)):
        length = steiner[selection]
        wire[kind] = (length @ resistance[selection] / (length @ length),
                      length @ capacitance[selection] / (length @ length))

    # Print the values in the units of flow/wire_rc.tcl (kohm and pF per um)
    for corner, scale in (('$slow_corner', 1.0), ('$fast_corner', fast_scale)):
        for layer, res, cap in zip(METALS, layer_resistance[:4], layer_capacitance):
            print(f'set_corner_rc {corner} set_layer_rc -layer {layer} -resistance {tcl_number(res / 1e3)} -capacitance {tcl_number(cap * scale / 1e3)}')
        for via, res in zip(VIAS, layer_resistance[4:]):
            print(f'set_corner_rc {corner} set_layer_rc -via {via} -resistance {tcl_number(res / 1e3)}')
        for kind, (res, cap) in wire.items():
            print(f'set_corner_rc {corner} set_wire_rc -{kind} -resistance {tcl_number(res / 1e3)} -capacitance {tcl_number(cap * scale / 1e3)}')


if __name__ == '__main__':
    main()
