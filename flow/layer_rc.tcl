# Layer RC of the estimates

# The platform's Metal5 capacitance (0.086 fF/um) is 2.5 times under the kit's extraction, which
# gave 0.214 fF/um on the routes of run r16's slew and load misses, 46% of whose length lies on
# Metal5. The other layers were within 20% and keep the platform's figures.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.14E-04
