#!/usr/bin/env python3
# Routed length of every signal net by layer, and its via count
# Run with: openroad -python -exit scripts/net_layers.py DATABASE CSV
import sys
from openroad import Tech
import odb
print(f"net_layers: reading {sys.argv[1]}")
tech = Tech()
db = odb.dbDatabase.create()
db = odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layers = ['Metal1','Metal2','Metal3','Metal4','Metal5','TopMetal1']
out = open(sys.argv[2], 'w')
count = 0
out.write('net,' + ','.join(layers) + ',vias\n')
for net in block.getNets():
    if net.getSigType() in ('POWER', 'GROUND'): continue
    w = net.getWire()
    if not w: continue
    ln = {}
    vias = 0
    dec = odb.dbWireDecoder(); dec.begin(w)
    layer = None; prev = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE: break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer().getName(); prev = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            p = dec.getPoint()
            if prev is not None:
                ln[layer] = ln.get(layer, 0) + (abs(p[0]-prev[0]) + abs(p[1]-prev[1]))/dbu
            prev = p
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            try: layer = dec.getLayer().getName()
            except Exception: pass
    count += 1
    out.write(net.getName() + ',' + ','.join(f"{ln.get(l,0):.2f}" for l in layers) + f',{vias}\n')
out.close()
print(f"net_layers: {count} routed nets written to {sys.argv[2]}")
