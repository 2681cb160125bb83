from pyosys import libyosys as ys

PARAMETERS = ["\\A_WIDTH", "\\B_WIDTH", "\\A_SIGNED", "\\B_SIGNED", "\\Y_WIDTH"]


def operands(cell):
    return ys.log_signal(cell.getPort(ys.IdString("\\A"))) + "|" + ys.log_signal(cell.getPort(ys.IdString("\\B")))


def same_parameters(first, second):
    return all(first.getParam(ys.IdString(name)).as_int() == second.getParam(ys.IdString(name)).as_int()
               for name in PARAMETERS)


class ProductCut(ys.Pass):
    def __init__(self):
        super().__init__("product_cut", "take each revision product from the reference product on equal operands")

    def help(self):
        ys.log("\n    product_cut <reference prefix> <revision prefix>\n\n")
        ys.log("Each $mul cell whose operands lie under the revision prefix is replaced by the output of the $mul\n")
        ys.log("cell with the same operands under the reference prefix when both operand pairs are equal, and by\n")
        ys.log("a free value otherwise. Any behaviour of the design stays possible, so a passing proof holds for\n")
        ys.log("it; the solver no longer has to show two multipliers equal bit by bit.\n\n")

    def execute(self, args, design):
        if len(args) != 3:
            ys.log_cmd_error("product_cut needs a reference and a revision prefix\n")
        reference, revision = args[1], args[2]
        count = 0
        for module in design.selected_whole_modules_warn():
            products = [cell for cell in module.selected_cells() if cell.type.str() == "$mul"]
            by_operands = {operands(cell): cell for cell in products if revision not in operands(cell)}
            for cell in products:
                key = operands(cell)
                if revision not in key:
                    continue
                match = by_operands.get(key.replace(revision, reference))
                if match is None or not same_parameters(cell, match):
                    ys.log_error(f"no reference product for {ys.log_id(cell.name)} with operands {key}\n")

                # y = both operands equal ? reference y : free
                def name(part):
                    return ys.IdString(f"$product_cut${count}${part}")

                output = cell.getPort(ys.IdString("\\Y"))
                equal_a = module.Eq(name("a"), cell.getPort(ys.IdString("\\A")), match.getPort(ys.IdString("\\A")))
                equal_b = module.Eq(name("b"), cell.getPort(ys.IdString("\\B")), match.getPort(ys.IdString("\\B")))
                both = module.And(name("both"), equal_a, equal_b)
                free = module.Anyseq(name("free"), output.size())
                module.remove(cell)
                module.addMux(name("mux"), free, match.getPort(ys.IdString("\\Y")), both, output)
                count += 1
        if count == 0:
            ys.log_error("product_cut found no product to cut\n")
        ys.log(f"cut {count} products\n")


product_cut = ProductCut()
