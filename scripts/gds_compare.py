# ============================================================================
# gds_compare.py: geometry of two GDS files compared cell by cell
# ============================================================================

import hashlib
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def cell_digests(path):
    layout = db.Layout()
    layout.read(path)
    digests = {}
    for cell in layout.each_cell():
        hasher = hashlib.sha256()
        for index in layout.layer_indexes():
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                info = layout.get_info(index)
                hasher.update(f"{info.layer}/{info.datatype}\n".encode())
                hasher.update("\n".join(shapes).encode())
        instances = sorted(
            f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
            f"{instance.a} {instance.b} {instance.na} {instance.nb}"
            for instance in cell.each_inst())
        hasher.update("\n".join(instances).encode())
        digests[cell.name] = hasher.hexdigest()
    return layout.dbu, digests


if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")

first_dbu, first = cell_digests(sys.argv[1])
second_dbu, second = cell_digests(sys.argv[2])
differing = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))

print(f"gds compare: {len(first)} and {len(second)} cells, dbu {first_dbu} and {second_dbu}")
if first_dbu != second_dbu or differing:
    print(f"gds compare: FAIL {len(differing)} cells differ: {' '.join(differing[:10])}")
    sys.exit(1)
print("gds compare: PASS same shapes and instances in every cell, in any order")
