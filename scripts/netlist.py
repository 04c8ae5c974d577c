# Gate-level netlist reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.declarations = []
        self.instances = {}
        self.assigns = []
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        del self.tokens

    # Read the next token
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' near: {context}")
        self.position += 1
        return token

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    # Read a net, a constant or a concatenation
    def expression(self):
        token = self.take()
        if token == "{":
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return parts
        if re.match(r"\d+'", token):
            return token
        name = self.plain(token)
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select on {name} is not supported")
            self.take("]")
            name = f"{name}[{index}]"
        return name

    def skip_statement(self):
        while self.take() != ";":
            pass

    def declaration(self, direction):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        names = [self.plain(self.take())]
        while self.peek() == ",":
            self.take(",")
            names.append(self.plain(self.take()))
        self.take(";")
        if direction == "wire":
            return
        for name in names:
            self.declarations.append((name, direction, width))
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[0] >= width[1] else -1
                for bit in range(width[1], width[0] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def instance(self, master):
        name = self.plain(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.plain(self.take())
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def parse(self):
        self.take("module")
        self.module = self.plain(self.take())
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                self.assigns.append((target, source))
            elif re.match(r"[A-Za-z_\\]", token):
                self.instance(token)
            else:
                raise NetlistError(f"{self.path}: cannot parse statement starting with '{token}'")
        if self.position != len(self.tokens):
            raise NetlistError(f"{self.path}: text after endmodule; only one module is expected")

    # Split a master into cell and flavour
    @staticmethod
    def split_master(master):
        match = re.match(r"(.*)_ASAP7_75t_(R|L|SL)$", master)
        if match:
            return match.group(1), match.group(2)
        return master, None

