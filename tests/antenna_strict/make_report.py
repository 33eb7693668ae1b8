# Test report of the strict antenna deck

import sys

# A report with every rule of the deck and one Metal4 marker of the given cumulative ratio, in the
# form that the deck writes
path, ratio = sys.argv[1], sys.argv[2]
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
rules = ["Ant.a", "Ant.c"] + [f"Ant.{kind}_{metal}" for metal in metals for kind in "be"]
rules += [f"Ant.{kind}_{via}" for via in vias for kind in "df"] + ["Ant.g", "Ant.h", "Ant.i"]
categories = "".join(f"  <category><name>{rule}</name><description>{rule}</description><categories/></category>\n"
                     for rule in rules)
item = f"""  <item>
   <tags/>
   <category>'Ant.b_Metal4'</category>
   <cell>chimaera_ecc</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <values>
    <value>polygon: (355.2,138.5;355.2,139.0;355.6,139.0;355.6,138.5)</value>
    <value>[#m4_ratio] float: {ratio}</value>
    <value>[#sum_m1_m4] float: {ratio}</value>
   </values>
  </item>
"""
with open(path, "w") as handle:
    handle.write(f"""<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <description>test</description>
 <categories>
{categories} </categories>
 <cells><cell><name>chimaera_ecc</name></cell></cells>
 <items>
{item} </items>
</report-database>
""")
print(f"Wrote {path} with one marker of ratio {ratio}")
