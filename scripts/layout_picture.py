#!/usr/bin/env python3
# Layout picture
import argparse
import os
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
LEFS = ['asap7_tech_1x_201209.lef', 'asap7sc7p5t_28_R_1x_220121a.lef', 'asap7sc7p5t_28_L_1x_220121a.lef',
        'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeram_256x128.lef', 'fakeram_256x64.lef', 'fakeram7_256x34.lef']


def main():
    parser = argparse.ArgumentParser(description='Draw a DEF to a PNG with the OpenROAD viewer.')
    parser.add_argument('def_file')
    parser.add_argument('png_file')
    parser.add_argument('--width', type=int, default=1600)
    args = parser.parse_args()

    # Copy the DEF without its supply wiring, which would hide the cells
    drawn = tempfile.NamedTemporaryFile('w', suffix='.def', delete=False)
    skipping = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith('SPECIALNETS'):
                skipping = True
            if not skipping:
                drawn.write(line)
            if line.startswith('END SPECIALNETS'):
                skipping = False
    drawn.close()

    # Write the viewer script
    lines = ['read_lef %s' % os.path.join(PLATFORM, lef) for lef in LEFS]
    lines += ['read_def %s' % drawn.name,
              'save_image -width %d %s' % (args.width, os.path.abspath(args.png_file)),
              'exit']
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
        script.write('\n'.join(lines) + '\n')

    # Draw offscreen
    print('layout_picture: drawing %s' % args.def_file)
    env = dict(os.environ, QT_QPA_PLATFORM='offscreen')
    result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', script.name], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    os.unlink(script.name)
    os.unlink(drawn.name)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stdout.write(result.stdout[-3000:])
        print('layout_picture: failed')
        return 1
    print('layout_picture: wrote %s' % args.png_file)
    return 0


if __name__ == '__main__':
    sys.exit(main())
