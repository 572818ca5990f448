import argparse
import importlib.util
import sys

import ivr_ref as ref

# Each step and the STATUS bits that C0 must read after it. A0 and B0 must read the same bits
# without COMMAND_ERROR. The picture is 1000x1000 until the last steps, so tile 15 is the last
# inside and tile 16 the first outside.
STEPS = [
    ('power-up', ('idle',), ''),
    ('program 1000x1000', ('size', 1000, 1000), ''),
    ('commit', ('commit',), 'COMMIT_PENDING'),
    ('core takes the set', ('take',), 'CONFIG_VALID'),
    ('tile (0,0) layer 0', ('tile', 0, 0, 0), 'CONFIG_VALID BUSY'),
    ('last tile inside, (15,15) layer 2', ('tile', 15, 15, 2), 'CONFIG_VALID BUSY'),
    ('layer 3 alone, tile (3,2)', ('tile', 3, 2, 3), 'CONFIG_VALID BUSY COMMAND_ERROR'),
    ('good tile after the error', ('tile', 1, 1, 0), 'CONFIG_VALID BUSY COMMAND_ERROR'),
    ('tiles finish', ('finish',), 'CONFIG_VALID COMMAND_ERROR'),
    ('commit', ('commit',), 'COMMIT_PENDING CONFIG_VALID COMMAND_ERROR'),
    ('core takes the set', ('take',), 'CONFIG_VALID'),
    ('tile_x alone, (16,0): 1024 >= 1000', ('tile', 16, 0, 1), 'CONFIG_VALID BUSY COMMAND_ERROR'),
    ('tiles finish', ('finish',), 'CONFIG_VALID COMMAND_ERROR'),
    ('APB reset alone', ('apb_reset',), 'CONFIG_VALID COMMAND_ERROR'),
    ('program 1000x1000', ('size', 1000, 1000), 'CONFIG_VALID COMMAND_ERROR'),
    ('commit', ('commit',), 'COMMIT_PENDING CONFIG_VALID COMMAND_ERROR'),
    ('core takes the set', ('take',), 'CONFIG_VALID'),
    ('tile_y alone, (0,16): 1024 >= 1000', ('tile', 0, 16, 0), 'CONFIG_VALID BUSY COMMAND_ERROR'),
    ('read response error', ('axi_error',), 'CONFIG_VALID BUSY AXI_ERROR COMMAND_ERROR'),
    ('misplaced cur_tlast', ('stream_error',),
     'CONFIG_VALID BUSY AXI_ERROR STREAM_ERROR COMMAND_ERROR'),
    ('core reset asserted', ('core_reset',), 'CORE_IN_RESET'),
    ('core reset released', ('core_release',), 'CONFIG_VALID'),
    ('every cause at once, (63,63) layer 3', ('tile', 63, 63, 3), 'CONFIG_VALID BUSY COMMAND_ERROR'),
    ('tiles finish', ('finish',), 'CONFIG_VALID COMMAND_ERROR'),
    ('program 1028x1028, taken as 1024x1024', ('size', 1028, 1028), 'CONFIG_VALID COMMAND_ERROR'),
    ('commit', ('commit',), 'COMMIT_PENDING CONFIG_VALID COMMAND_ERROR'),
    ('core takes the set', ('take',), 'CONFIG_VALID'),
    ('last tile inside, (15,15)', ('tile', 15, 15, 0), 'CONFIG_VALID BUSY'),
    ('tile (16,15): 1024 >= 1024', ('tile', 16, 15, 0), 'CONFIG_VALID BUSY COMMAND_ERROR'),
]

# cause function alone: tile, W and H as programmed, the causes
CAUSES = [
    ((0, 0, 0), 1000, 1000, []),
    ((15, 15, 2), 1000, 1000, []),
    ((0, 0, 3), 1000, 1000, ['layer']),
    ((16, 0, 0), 1000, 1000, ['tile_x']),
    ((0, 16, 0), 1000, 1000, ['tile_y']),
    ((16, 16, 3), 1000, 1000, ['layer', 'tile_x', 'tile_y']),
    ((59, 33, 0), 3840, 2160, []),
    ((60, 33, 0), 3840, 2160, ['tile_x']),
    ((59, 34, 0), 3840, 2160, ['tile_y']),
    ((63, 62, 0), 4096, 4032, []),
    ((63, 63, 0), 4096, 4032, ['tile_y']),
    ((0, 0, 0), 64, 64, []),
    ((1, 0, 0), 71, 64, ['tile_x']),
    ((16, 0, 0), 1031, 64, ['tile_x']),
]


def bits(names):
    return sum(1 << ref.STATUS_BITS.index(name) for name in names.split())


def names(value):
    found = [name for bit, name in enumerate(ref.STATUS_BITS) if value >> bit & 1]
    unknown = value & ~((1 << len(ref.STATUS_BITS)) - 1)
    if unknown:
        found.append(f'0x{unknown:08X}')
    return ' '.join(found) or '0'


def run_step(registers, action):
    kind = action[0]
    if kind == 'size':
        registers.write(ref.ADDR_PIC_SIZE, action[1] | action[2] << 16)
    elif kind == 'commit':
        registers.write(ref.ADDR_COMMIT, 1)
    elif kind == 'take':
        if not registers.take_configuration():
            raise ValueError('the core did not take a configuration')
    elif kind == 'tile':
        registers.accept(ref.Tile(action[1], action[2], [(0, 0)], layer=action[3]))
    elif kind == 'finish':
        registers.finish()
    elif kind == 'axi_error':
        registers.read_response_error()
    elif kind == 'stream_error':
        registers.misplaced_tlast()
    elif kind == 'core_reset':
        registers.assert_core_reset()
    elif kind == 'core_release':
        registers.release_core_reset()
    elif kind == 'apb_reset':
        registers.apb_reset()


def check_causes():
    failures = 0
    for (tile_x, tile_y, layer), width, height, wanted in CAUSES:
        causes = ref.command_error_causes(ref.Tile(tile_x, tile_y, [(0, 0)], layer=layer), width, height)
        if causes != wanted:
            failures += 1
            print(f"  tile ({tile_x},{tile_y}) layer {layer} in {width}x{height}: {causes}, expected {wanted}")
    verdict = 'FAIL, ' if failures else ''
    print(f"causes: {verdict}{len(CAUSES) - failures} of {len(CAUSES)} commands give the expected causes")
    return failures


def check_revisions(model):
    problems = []
    reads = {}
    for revision in ref.REVISIONS:
        registers = model(revision)
        reads[revision] = []
        for text, action, expected in STEPS:
            try:
                run_step(registers, action)
            except ValueError as error:
                problems.append(f"{revision} {text}: {error}")
                break
            wanted = bits(expected)
            if revision != 'C0':
                wanted &= ~bits('COMMAND_ERROR')
            status, status_error = registers.read(ref.ADDR_STATUS)
            identity, identity_error = registers.read(ref.ADDR_ID)
            reads[revision].append((status, identity))
            if status != wanted or status_error:
                problems.append(f"{revision} {text}: STATUS {names(status)}, expected {names(wanted)}")
            if identity != ref.ID_VALUES[revision] or identity_error:
                problems.append(f"{revision} {text}: ID 0x{identity:08X}, expected 0x{ref.ID_VALUES[revision]:08X}")
    for text in problems[:8]:
        print(f"  {text}")
    failures = len(problems)
    verdict = 'FAIL, ' if failures else ''
    print(f"status: {verdict}{len(STEPS)} steps in each of {', '.join(ref.REVISIONS)}, {failures} problems")

    # A0 and B0 must read alike, and C0 differs from them in the ID and in STATUS bit 6 only
    differences = 0
    shown = []
    if reads['A0'] != reads['B0']:
        failures += 1
        print('revisions: FAIL, A0 and B0 read differently')
    for (text, _, expected), (status_c0, id_c0), (status_b0, id_b0) in zip(STEPS, reads['C0'], reads['B0']):
        if status_c0 ^ status_b0 not in (0, bits('COMMAND_ERROR')) or id_c0 & ~0xFF != id_b0 & ~0xFF:
            failures += 1
            print(f"revisions: FAIL, {text}: C0 and B0 differ beyond bit 6 and the ID's low byte")
        if status_c0 != status_b0:
            differences += 1
            shown.append(text)
    if differences == 0:
        failures += 1
        print('revisions: FAIL, C0 never differs from B0 in STATUS')
    layer_step = next(index for index, step in enumerate(STEPS) if step[0].startswith('layer 3'))
    before = reads['C0'][layer_step - 1][0] == reads['B0'][layer_step - 1][0]
    after = reads['C0'][layer_step][0] != reads['B0'][layer_step][0]
    if not (before and after):
        failures += 1
        print('revisions: FAIL, the layer-3 command does not set bit 6 in C0 alone')
    low_bytes = ', '.join(f"{revision} 0x{ref.ID_VALUES[revision] & 0xFF:02X}" for revision in ref.REVISIONS)
    print(f"revisions: STATUS bit 6 differs after {differences} of {len(STEPS)} steps, first after "
          f"'{shown[0] if shown else 'none'}'; ID low byte {low_bytes}")
    return failures


def load_model(path):
    if path is None:
        return ref.Registers
    spec = importlib.util.spec_from_file_location('model_under_check', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.Registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', help='a file whose Registers class stands in for the reference model')
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    failures = check_causes() + check_revisions(model)
    print('register_check: ' + ('FAIL' if failures else 'pass'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
