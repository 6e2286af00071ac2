#!/usr/bin/env python3
# Compares two clock_arrivals.tcl tables endpoint by endpoint: F (the first, run on the second one's
# endpoints) and G, with the launch reference of port paths given for each (ps). Usage:
#   python3 scripts/compare_arrivals.py F.tsv G.tsv F_PORT_REF G_PORT_REF ROWS
import csv, statistics, sys
def load(p):
    r={}
    for row in csv.DictReader(open(p),delimiter='\t'):
        r.setdefault(row['endpoint'],row)
    return r
F=load(sys.argv[1]); G=load(sys.argv[2]); ref={'f':float(sys.argv[3]),'g':float(sys.argv[4])}
rows=[]
for e,g in G.items():
    f=F.get(e)
    if not f: continue
    def launch(x,k):
        v=x['launch_clock_ps']; return ref[k] if v=='port' else (None if v=='none' else float(v))
    lf,lg=launch(f,'f'),launch(g,'g')
    if lf is None or lg is None: continue
    dcap=float(g['capture_clock_ps'])-float(f['capture_clock_ps'])
    ddata=(float(g['data_arrival_ps'])-lg)-(float(f['data_arrival_ps'])-lf)
    rows.append((float(g['slack_ps']),e,float(f['slack_ps']),dcap,lg-lf,ddata,f['startpoint'],g['startpoint']))
rows.sort()
print("%-52s %7s %7s %6s %6s %6s"%("endpoint","F","G","dcap","dlaun","ddata"))
for s,e,fs,dc,dl,dd,fsp,gsp in rows[:int(sys.argv[5])]:
    print("%-52s %7.1f %7.1f %6.1f %6.1f %6.1f %s"%(e[:52],fs,s,dc,dl,dd, gsp[:28] if fsp==gsp else "F "+fsp[:24]+" / G "+gsp[:24]))
n=int(sys.argv[5])
print("median over %d: dcapture %.1f dlaunch %.1f ddata %.1f dslack %.1f"%((n,)+tuple(statistics.median(x) for x in zip(*[(r[3],r[4],r[5],r[0]-r[2]) for r in rows[:n]]))))
