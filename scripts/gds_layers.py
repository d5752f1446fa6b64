# A copy of a GDS that keeps only some layers, every datatype of each, in
# the same hierarchy. Runs in KLayout's Python:
#   klayout -b -r scripts/gds_layers.py -rd input=GDS -rd output=GDS -rd layers="19 20 ..."
import klayout.db as db

keep = {int(number) for number in layers.split()}
layout = db.Layout()
layout.read(input)
dropped = 0
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer not in keep:
        layout.delete_layer(index)
        dropped += 1
if not layout.top_cells():
    raise RuntimeError(f"no cells in {input}")
layout.write(output)
print(f"{output}: layers {' '.join(sorted(layers.split(), key=int))} of {input} kept, {dropped} layers dropped")
