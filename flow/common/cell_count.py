"""Cell count and area of a synthesized level, buffers and ties aside."""
import json
import re
import sys

statistics_file, *liberty_files = sys.argv[1:]

areas = {}
for liberty in liberty_files:
    text = open(liberty).read()
    for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
        area = re.compile(r'\barea\s*:\s*([\d.]+)').search(text, cell.end())
        areas[cell.group(1)] = float(area.group(1))

module = next(iter(json.load(open(statistics_file))['modules'].values()))
counts = module['num_cells_by_type']

groups = {'macros': 0, 'blocks': 0, 'buffers': 0, 'ties': 0, 'flops': 0, 'logic': 0}
group_area = dict.fromkeys(groups, 0.0)
for cell, count in counts.items():
    if cell.startswith('RM_IHPSG13'):
        group = 'macros'
    elif not cell.startswith('sg13g2_'):
        group = 'blocks'
    elif cell.startswith('sg13g2_buf_'):
        group = 'buffers'
    elif cell.startswith('sg13g2_tie'):
        group = 'ties'
    elif re.match(r'sg13g2_s?df', cell):
        group = 'flops'
    else:
        group = 'logic'
    groups[group] += count
    group_area[group] += count * areas.get(cell, 0.0)

# Every flop becomes sg13g2_sdfrbpq_1 at floorplan, where the ABC buffers go.
scan_growth = groups['flops'] * (areas['sg13g2_sdfrbpq_1'] - areas['sg13g2_dfrbpq_1'])
cells = groups['logic'] + groups['flops']
floorplan_area = group_area['logic'] + group_area['flops'] + group_area['ties'] + scan_growth

print(f"cells (buffers, ties and macros aside)  {cells}")
print(f"flops                                    {groups['flops']}")
print(f"buffers                                  {groups['buffers']}")
print(f"ties                                     {groups['ties']}")
print(f"macros                                   {groups['macros']}")
print(f"hardened blocks                          {groups['blocks']}")
print(f"cell area, buffers aside (um2)           {group_area['logic'] + group_area['flops'] + group_area['ties']:.0f}")
print(f"buffer area (um2)                        {group_area['buffers']:.0f}")
print(f"cell area with scan flops (um2)          {floorplan_area:.0f}")
print(f"macro area (um2)                         {group_area['macros']:.0f}")
