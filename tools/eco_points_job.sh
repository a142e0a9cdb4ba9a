#!/bin/sh
# Point-by-point equivalence of two synthesized netlists of one top, whose
# registers pair by name once scripts/eco_points.py has cut the one-sided ones.
#
#   eco_points_job.sh points  FOLDER   job file: both netlists with clock gates
#                                      unfolded, search: points, a verdict a point
#   eco_points_job.sh enables FOLDER   job file: clock gates read as enables, for
#                                      a netlist against its unfolded copy
#   eco_points_job.sh run FOLDER GOLDEN.v REVISED.v
#                                      the whole step: cut, unfold, prove the
#                                      unfolding, list the points, summarize
#
# eqcheck runs in FOLDER (or its subfolders) with the netlists one folder below,
# in in/golden.v and in/revised.v. Run under taskset; threads stay at one.
# Exit of run: 0 listing complete and the differing points are the expected
# ones, 1 complete but other points differ, 2 points left undecided, 3 a check
# did not run or an unfolding was not proved.
# Environment: TOP (xbar_top), DESIGN (design.json of the project), PORT_LIB (the
# partition's slow view, required), THREADS (1),
# BUDGET_S (1800), EXPECTED (regular expression of the shared points that may
# differ; by default the 1.1 register change).
set -e
kind=$1
folder=$2
top=${TOP:-xbar_top}
here=$(cd "$(dirname "$0")" && pwd -P)
main=$(dirname "$here")
design=${DESIGN:-$main/design.json}
port_lib=${PORT_LIB:?PORT_LIB names the partition slow view}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty="$(ls $nldm/asap7sc7p5t_AO_*VT_SS_nldm_*.lib.gz $nldm/asap7sc7p5t_INVBUF_*VT_SS_nldm_*.lib.gz \
    $nldm/asap7sc7p5t_OA_*VT_SS_nldm_*.lib.gz $nldm/asap7sc7p5t_SIMPLE_*VT_SS_nldm_*.lib.gz \
    $nldm/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib) $nldm/fakeregfile_128x64.lib
    $port_lib"
# Counter low halves (no clear, no saturation), read data 31:16 (upper
# halves) and 1:0 (ID 5842_0001 to 5842_0002)
expected=${EXPECTED:-'^u_registers\.(counter\[[0-9]+\]\$_SDFFE_PP0P_|read_data\[(0|1|1[6-9]|2[0-9]|3[01])\]\$_SDFFE_PP0P_):data$'}

job() {
    case $1 in
    points) search='search: points' ;;
    enables) search='clock_gates: as_enables' ;;
    esac
    libs=$(for f in $liberty; do printf "'%s', " "$f"; done | sed 's/, $//')
    clocks=$(python3 -c 'import json, sys; print(", ".join("\x27%s\x27" % c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
    test -f "$2/in/golden.v" && test -f "$2/in/revised.v"
    cat <<JOB
input_paths: ['in/golden.v', 'in/revised.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
registers: paired
$search
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
control_rule: off
max_reported_differences: 100000
threads: ${THREADS:-1}
budget_wall_s: ${BUDGET_S:-1800}
report_json: report.json
log_file: eqcheck_detail.log
JOB
}

check() {
    (cd "$folder/$1" && job "$2" . > job.yaml && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $? > exit_code; })
}

case $kind in
points | enables) job "$kind" "$folder" ;;
run)
    golden=$3
    revised=$4
    test -f "$golden" && test -f "$revised" || { echo "run: FOLDER GOLDEN.v REVISED.v" >&2; exit 3; }
    mkdir -p "$folder"
    folder=$(cd "$folder" && pwd -P)
    cd "$folder"
    rm -rf netlists compare unfold_golden unfold_revised summary.txt
    mkdir -p netlists compare/in unfold_golden/in unfold_revised/in
    # shellcheck disable=SC2086
    python3 "$main/scripts/eco_points.py" --top "$top" --liberty $liberty --golden "$golden" --revised "$revised" \
        --golden-out netlists/golden_cut.v --revised-out netlists/revised_cut.v \
        --ports netlists/cut_ports.tsv > netlists/cut.log
    # shellcheck disable=SC2086
    python3 "$main/scripts/eco_points.py" --top "$top" --liberty $liberty --golden "$golden" --revised "$revised" \
        --golden-out netlists/golden_unfolded.v --revised-out netlists/revised_unfolded.v \
        --ports netlists/cut_ports_unfolded.tsv --unfold-clock-gates > netlists/unfold.log
    cmp -s netlists/cut_ports.tsv netlists/cut_ports_unfolded.tsv
    cp netlists/golden_cut.v unfold_golden/in/golden.v
    cp netlists/golden_unfolded.v unfold_golden/in/revised.v
    cp netlists/revised_cut.v unfold_revised/in/golden.v
    cp netlists/revised_unfolded.v unfold_revised/in/revised.v
    cp netlists/golden_unfolded.v compare/in/golden.v
    cp netlists/revised_unfolded.v compare/in/revised.v
    set +e
    check unfold_golden enables
    check unfold_revised enables
    check compare points
    python3 - "$expected" <<'SUMMARY'
import json, re, sys
expected = re.compile(sys.argv[1])
problems = []
lines = []
for run in ('unfold_golden', 'unfold_revised', 'compare'):
    try:
        code = open(f'{run}/exit_code').read().strip()
        verdict = [l.split('[eqcheck] ', 1)[1].rstrip() for l in open(f'{run}/eqcheck.log') if 'Verdict:' in l]
    except OSError:
        code, verdict = 'none', []
    lines.append(f'{run}: exit {code}: {verdict[-1] if verdict else "no verdict"}')
    if run != 'compare' and code != '0':
        problems.append((3, f'{run}: the unfolded netlist is not proved equal'))
try:
    report = json.load(open('compare/report.json'))
except (OSError, ValueError):
    report = None
if report is None or report.get('exit_code') not in (0, 2) or (report['exit_code'] == 2 and
        [r['code'] for r in report['reasons']] != ['points-left']):
    problems.append((3, 'compare: no point listing'))
    report = None
one_sided = {}
for row in open('netlists/cut_ports.tsv').read().splitlines()[1:]:
    port, direction, held_by, instance, pin = row.split('\t')
    one_sided[port] = (direction, held_by, instance, pin)
if report and report['exit_code'] == 0:
    # A proof: every compare point is equal, none is left to list
    points = report['designs'][0]['compare_points']['collected']
    one_sided_outputs = [p for p, v in one_sided.items() if v[0] == 'output']
    table = [f'compare points of the golden          {points}, proved equal',
             f'one-sided outputs (cut, tied low in the other) {len(one_sided_outputs)}',
             f'one-sided inputs (cut register outputs)  {len(one_sided) - len(one_sided_outputs)}']
    if not expected.match(''):
        problems.append((1, 'compare: proved equal, but the change was expected to differ'))
elif report:
    designs = report['designs']
    points = designs[0]['compare_points']['collected']
    if designs[1]['compare_points']['collected'] != points or designs[0]['compare_points']['one_sided'] \
            or designs[1]['compare_points']['one_sided']:
        problems.append((3, 'compare: compare points do not pair'))
    objects = report['reasons'][0]['objects'] if report['exit_code'] == 2 else []
    differ = [o.split(' ', 1)[1] for o in objects if o.startswith('differs ')]
    undecided = [o for o in objects if not o.startswith('differs ')]
    match = re.search(r'(\d+) compare points seem to differ and (\d+) are not decided', report['why'])
    if not match or int(match.group(1)) != len(differ) or int(match.group(2)) != len(undecided):
        problems.append((3, 'compare: the listing is cut short'))
    one_sided_outputs = [p for p, v in one_sided.items() if v[0] == 'output']
    shared = points - len(one_sided_outputs)
    differ_shared = [p for p in differ if p not in one_sided]
    differ_one_sided = [p for p in differ if p in one_sided]
    unexpected = [p for p in differ_shared if not expected.match(p)]
    kinds = {}
    for p in differ_shared:
        kind = re.sub(r'\[\d+\]', '[N]', p)
        kinds[kind] = kinds.get(kind, 0) + 1
    with open('points_differ.txt', 'w') as out:
        out.write(''.join(p + '\n' for p in sorted(differ_shared)))
    with open('points_undecided.txt', 'w') as out:
        out.write(''.join(p + '\n' for p in undecided))
    with open('points_one_sided.txt', 'w') as out:
        out.write('point\tdirection\theld_by\tinstance\tpin\tverdict\n')
        for p, v in sorted(one_sided.items()):
            verdict = 'input' if v[0] == 'input' else ('differs' if p in differ else 'equal to tie-low')
            out.write('\t'.join((p,) + v + (verdict,)) + '\n')
    table = [f'compare points, each side               {points}',
             f'  shared                                {shared}',
             f'    equal                               {shared - len(differ_shared) - len(undecided)}',
             f'    differ                              {len(differ_shared)}']
    table += [f'      {k}  {n}' for k, n in sorted(kinds.items())]
    table += [f'    not decided                         {len(undecided)}',
              f'    differ, not expected                {len(unexpected)}',
              f'  one-sided outputs (cut, tied low in the other) {len(one_sided_outputs)}',
              f'    differ                              {len(differ_one_sided)}',
              f'    equal to tie-low                    {len(one_sided_outputs) - len(differ_one_sided)}',
              f'one-sided inputs (cut register outputs)  {len(one_sided) - len(one_sided_outputs)}']
    if undecided:
        problems.append((2, f'{len(undecided)} points not decided'))
    if unexpected:
        problems.append((1, f'{len(unexpected)} points differ that the change does not explain: '
                         + ' '.join(unexpected[:10])))
else:
    table = []
status = max(p[0] for p in problems) if problems else 0
with open('summary.txt', 'w') as out:
    out.write('\n'.join(lines + [''] + open('netlists/unfold.log').read().splitlines() + [''] + table + [''] +
                        [m for _, m in problems] + [f'status {status}']) + '\n')
print(open('summary.txt').read(), end='')
sys.exit(status)
SUMMARY
    ;;
*) echo "kind: points, enables or run" >&2; exit 3 ;;
esac
