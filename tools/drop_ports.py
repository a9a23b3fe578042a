import re
import sys

# usage: drop_ports.py NETLIST TOP PORT.. ; turns the named outputs of TOP into wires
netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
if not start:
    sys.exit("no module %s in %s" % (top, netlist))
end = text.index("endmodule", start.end())
body = text[start.start():end]

header_end = body.index(");")
header = body[:header_end]
for port in ports:
    header, count = re.subn(r",?\s*\\?%s\b(?=\s*[,)]|\s*$)" % re.escape(port), "", header)
    if count == 0:
        sys.exit("no port %s on %s" % (port, top))
header = re.sub(r"\(\s*,", "(", header)
rest = body[header_end:]
for port in ports:
    rest = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), r"\1wire\2", rest, flags=re.M)
sys.stdout.write(text[:start.start()] + header + rest + text[end:])
