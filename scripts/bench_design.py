#!/usr/bin/env python3
import argparse
import json
import os
import sys

CASES = os.path.join('tests', 'cases')
FAST_CASES = os.path.join(CASES, 'fast')


def grade(design):
    for define in design['bench'].get('defines') or []:
        name, _, value = define.partition('=')
        if name == 'RSC_SPEED_GRADE':
            return int(value)
    sys.exit('bench design: the bench defines no RSC_SPEED_GRADE')


# The bench takes a case from the grade's folder when that folder holds it, and from tests/cases otherwise.
def case_folder(design, name):
    if os.path.join(CASES, name) == FAST_CASES:
        sys.exit('bench design: %s holds the cases of a grade and is no case' % FAST_CASES)
    if grade(design) != 0 and os.path.isfile(os.path.join(FAST_CASES, name, 'ops.hex')):
        return os.path.join(FAST_CASES, name)
    return os.path.join(CASES, name)


def main():
    parser = argparse.ArgumentParser(description='what a script needs from a design file to build the top-level bench')
    parser.add_argument('design')
    parser.add_argument('what', choices=('files', 'defines', 'grade', 'period', 'case'),
                        help='RTL files, bench defines as option-file lines, the speed grade\'s code, the first clock\'s '
                        'period in ns, or the folder of a case')
    parser.add_argument('case', nargs='?')
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)

    if arguments.what == 'files':
        lines = design['files']
        missing = [path for path in lines if not os.path.isfile(path)]
        if missing:
            sys.exit('bench design: %s names missing files: %s' % (arguments.design, ' '.join(missing)))
    elif arguments.what == 'defines':
        grade(design)
        lines = ['+define+' + define for define in design['bench']['defines']]
    elif arguments.what == 'grade':
        lines = [str(grade(design))]
    elif arguments.what == 'period':
        lines = [str(design['clocks'][0]['period_ns'])]
    else:
        if not arguments.case:
            parser.error('case needs the name of a case')
        lines = [case_folder(design, arguments.case)]
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
