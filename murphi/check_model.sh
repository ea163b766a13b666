#!/bin/sh
set -u
name=$1
model=$2
fix=$3
expected=$4
out=build/murphi
threads=${THREADS:-8}
limit=300

mkdir -p $out
rm -f $out/$name $out/$name.c $out/$name.log

# VARIANT
# A fix of "-" runs the model as written.
if [ "$fix" = - ]; then
    cp murphi/$model.m $out/$name.m
else
    sed "s/^  $fix : true;/  $fix : false;/" murphi/$model.m > $out/$name.m
    if ! grep -q "^  $fix : false;" $out/$name.m; then
        echo "$name: FAIL, no constant $fix in murphi/$model.m"
        exit 1
    fi
fi

# VERIFIER
rumur --threads $threads --pack-state off --set-capacity 1073741824 \
    --deadlock-detection stuck --colour off \
    --output $out/$name.c $out/$name.m > $out/$name.rumur.log 2>&1 || {
    cat $out/$name.rumur.log
    echo "$name: FAIL, rumur did not generate the verifier"
    exit 1
}
cc -std=c11 -O2 -mcx16 -o $out/$name $out/$name.c -lpthread > $out/$name.cc.log 2>&1 || {
    cat $out/$name.cc.log
    echo "$name: FAIL, the verifier did not compile"
    exit 1
}

# RUN
start=$(date +%s)
timeout $limit $out/$name > $out/$name.log 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $out/$name.log)
found=no
grep -qF "$expected" $out/$name.log && found=yes

# VERDICT
if [ $code -eq 124 ]; then
    echo "$name: FAIL, no verdict within $limit s"
    exit 1
fi
if [ "$fix" = - ] && [ $code -eq 0 ] && [ $found = yes ]; then
    echo "$name: pass, no error, $states states, $seconds s"
    exit 0
fi
if [ "$fix" != - ] && [ $code -eq 1 ] && [ $found = yes ]; then
    echo "$name: pass, fails as expected ($expected), $states states, $seconds s"
    exit 0
fi
echo "$name: FAIL, exit code $code, expected \"$expected\", see $out/$name.log"
grep -E 'failed|deadlock|error' $out/$name.log | head -5
exit 1
