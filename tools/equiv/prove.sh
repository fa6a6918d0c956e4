#!/bin/sh
# Proof of one unit in one direction, in the folder that holds the jobs
# paired.yaml and free.yaml and the file pairing. Registers are paired one to
# one when both references hold the same registers. Where that proof gives no
# answer (exit 2), as a clock gate added in place of an enable can cause,
# the checker pairs the registers itself and takes library clock gates as
# enables. Only exit 0 of the deciding proof passes.
cd "$(readlink -f "$1")" || exit 5

prove() {
    eqcheck --config "$1.yaml" > "logs/$1.out" 2>&1
    status=$?
    verdict=$(grep -h 'Verdict' "logs/$1.out" | tail -n 1 | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //')
    echo "$1: ${verdict:-no verdict, exit $status}" | tee -a proof.txt
    return $status
}

rm -f proof.txt
if [ "$(cat pairing)" = paired ]; then
    prove paired
    status=$?
    if [ $status -ne 2 ]; then
        exit $status
    fi
fi
prove free
