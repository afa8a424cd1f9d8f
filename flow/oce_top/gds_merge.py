# Slice layout merge

import sys

import pya

# The flow's stream leaves each hardened block an empty cell. Its own layout comes in here, and
# the block keeps every cell name and shape of its library. Both levels name their generated
# vias alike (VIA_VIA45_1_2_58_58 has a 0.096 um M4 enclosure at the top and 0.024 um in the
# slice), and a stream that adds one file to the other by name draws the top's vias into every
# slice, so a cell of the top that clashes with a different block cell is renamed instead.


def cell_content(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            shapes[str(layout.get_info(layer))] = sorted(str(shape) for shape in cell.shapes(layer).each())
    instances = sorted(
        (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
        for inst in cell.each_inst()
    )
    return shapes, instances


def copy_cell(source_layout, source, target_layout, target, index_map):
    for layer in source_layout.layer_indexes():
        if not source.shapes(layer).is_empty():
            target.shapes(target_layout.layer(source_layout.get_info(layer))).insert(source.shapes(layer))
    for inst in source.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = index_map[inst.cell_index]
        target.insert(array)


def merge_block(layout, design, block_gds):
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    if abs(block_layout.dbu - layout.dbu) > 1e-12:
        raise RuntimeError(f"{block_gds}: database unit {block_layout.dbu} differs from the top's {layout.dbu}")
    block = block_layout.top_cell()
    slot = layout.cell(block.name)
    if slot is None:
        raise RuntimeError(f"{block_gds}: the top has no cell {block.name}")
    if not slot.is_empty():
        raise RuntimeError(f"{block.name} already has shapes in the top's stream: leave it out of ADDITIONAL_GDS")

    # Match each cell below the block by name, and share it only where it is drawn alike
    index_map = {block.cell_index(): slot.cell_index()}
    copied = [block.cell_index()]
    shared = renamed = 0
    for index in block.called_cells():
        cell = block_layout.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and cell_content(layout, existing) == cell_content(block_layout, cell):
            index_map[index] = existing.cell_index()
            shared += 1
            continue
        if existing is not None:
            print(f"Cell {cell.name} of {design} differs from {block.name}'s, renamed {cell.name}_{design}")
            existing.name = f"{cell.name}_{design}"
            renamed += 1
        index_map[index] = layout.create_cell(cell.name).cell_index()
        copied.append(index)

    for index in copied:
        copy_cell(block_layout, block_layout.cell(index), layout, layout.cell(index_map[index]), index_map)

    # Check every cell of the block against the library
    for index, target in index_map.items():
        if cell_content(block_layout, block_layout.cell(index)) != cell_content(layout, layout.cell(target)):
            raise RuntimeError(f"{block_layout.cell(index).name} differs from {block_gds} after the merge")
    print(f"Merged {block.name} from {block_gds}: {len(copied)} cells added, {shared} shared with the top, "
          f"{renamed} of the top's renamed, {len(index_map)} cells as in the library")


layout = pya.Layout()
layout.read(in_gds)
for block_gds in block_files.split():
    merge_block(layout, design_name, block_gds)

orphans = [cell.name for cell in layout.top_cells() if cell.name != design_name]
if orphans:
    print(f"Orphan cells after the merge: {' '.join(orphans)}")
    sys.exit(1)
layout.write(out_gds)
print(f"Wrote {out_gds}")
