c12c3963dd8acaeedd7bd8b251e1a7ceff76ecdaf49582db1e6eb1564d175bab  build/uelzen_bin/final.def
66433588e856f97b1fba8a5a4a21704aa4338abe4b391b5b0c5e6e820bb047c7  build/bin_slice/final.def
9b0f4537904420dba5ba4c31cb387139a8e8a89b8c85065e395800c39be64370  build/front_end/final.def
