#include <cmath>
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "expression.hh"
#include "hash.hh"
#include "liberty.hh"
#include "parallel.hh"
#include "spef.hh"
#include "text_file.hh"

using namespace tympanum;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string &what)
{
  if (condition)
    passed++;
  else
    failed++;
  std::printf("%s: %s\n", condition ? "ok" : "FAIL", what.c_str());
}

void near(double actual, double expected, double tolerance, const std::string &what)
{
  check(std::fabs(actual - expected) <= tolerance,
        what + " (" + std::to_string(actual) + " against " + std::to_string(expected) + ")");
}

// EXPRESSIONS

void expressions()
{
  Expression nand = Expression::parse("!(A * B)");
  near(nand.probability({0.5, 0.5}), 0.75, 1e-12, "P(!(A*B)) at one half");
  check(nand.truthTable({"A", "B"}) == 0x7, "truth table of !(A*B)");

  Expression state = Expression::parse("(A * !B * Y)");
  near(state.probability({0.9, 0.7, 0.2}), 0.9 * 0.3 * 0.2, 1e-12, "conjunction of literals");

  Expression mixed = Expression::parse("A ^ B + C'");
  near(mixed.probability({0.2, 0.4, 0.5}), 1.0 - (1.0 - (0.2 * 0.6 + 0.8 * 0.4)) * 0.5, 1e-12,
       "xor, or and postfix not");
  check(Expression::parse("A B").truthTable({"A", "B"}) == 0x8, "juxtaposition is and");

  bool refused = false;
  try {
    Expression::parse("(A * B");
  }
  catch (const InputError &) {
    refused = true;
  }
  check(refused, "unbalanced parenthesis is refused");
}

// TABLES

void tables()
{
  Table table;
  TableAxis slew{AxisVariable::InputSlew, {10.0f, 20.0f}};
  TableAxis load{AxisVariable::LoadCapacitance, {1.0f, 3.0f}};
  table.set(slew, load, {1.0f, 3.0f, 2.0f, 6.0f});
  near(table.gateValue(15.0f, 2.0f), 3.0, 1e-6, "bilinear inside the table");
  // Beyond the last slew the last interval extends: at 30 ps and 3 fF the
  // value is 6 + (6 - 3) = 9.
  near(table.gateValue(30.0f, 3.0f), 9.0, 1e-5, "extrapolation beyond the slew axis");
  near(table.gateValue(10.0f, 0.0f), 0.0, 1e-6, "extrapolation below the load axis");

  Table swapped;
  swapped.set(load, slew, {1.0f, 2.0f, 3.0f, 6.0f});
  near(swapped.gateValue(15.0f, 2.0f), 3.0, 1e-6, "axes in either order");
}

// HASHES

void hashes()
{
  check(sha256Hex("abc") == "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad",
        "SHA-256 of abc");
  check(sha256Hex("") == "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855",
        "SHA-256 of nothing");
  check(hex64(fnv1a64("a")) == "af63dc4c8601ec8c", "FNV-1a 64 of a");
}

// THREADS

void threads()
{
  ThreadPool pool(4);
  std::vector<long> sums(4, 0);
  pool.forEach(100000, [&](size_t i, int worker) { sums[worker] += static_cast<long>(i); });
  long total = 0;
  for (long sum : sums)
    total += sum;
  check(total == 4999950000L, "parallel sum over 100000 items");

  bool rethrown = false;
  try {
    pool.forEach(1000, [](size_t i, int) {
      if (i == 777)
        throw InputError("planted");
    });
  }
  catch (const InputError &) {
    rethrown = true;
  }
  check(rethrown, "an error in a worker reaches the caller");
}

// SPEF

void spef(const std::string &folder)
{
  // Driver d:Y feeds a (0.5 kohm, then 1 fF) and b (another 1 kohm, then
  // 2 fF) in a chain, with a coupling cap of 0.5 fF at node n:1.
  std::string path = folder + "/selftest.spef";
  std::ofstream file(path);
  file << "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"t\"\n*DIVIDER /\n*DELIMITER :\n"
          "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
          "*NAME_MAP\n*1 n\n*2 d\n*3 a\n*4 b\n\n"
          "*D_NET *1 3.5\n*CONN\n*I *2:Y O\n*I *3:A I\n*I *4:A I\n*N *1:1 *C 0 0\n"
          "*CAP\n1 *3:A 1.0\n2 *4:A 2.0\n3 *1:1 *9:4 0.5\n"
          "*RES\n1 *2:Y *1:1 0.5\n2 *1:1 *3:A 0.0\n3 *3:A *4:A 1.0\n*END\n";
  file.close();
  SpefFile parsed = readSpef(path);
  const SpefNet *net = parsed.findNet("n");
  check(net != nullptr, "net n is read through the name map");
  if (!net)
    return;
  near(net->wire_capacitance, 3.5, 1e-6, "wire capacitance with the coupling cap grounded");
  NetDelays delays = reduceNet(*net, {0.0, 0.0, 1.0});
  // a: 0.5 kohm * (0.5 + 1 + 2 + 1) fF = 2.25 ps; b: 2.25 + 1 kohm * 3 fF = 5.25 ps
  near(delays.elmore[1], 2.25, 1e-6, "Elmore delay to a with b's pin load");
  near(delays.elmore[2], 5.25, 1e-6, "Elmore delay to b");
  near(delays.path_resistance[2], 1500.0, 1e-3, "path resistance to b in ohm");
  near(sharedResistance(*net, 1, 2), 500.0, 1e-3, "resistance shared by a and b");
}

}  // namespace

int main(int argc, char **argv)
{
  std::string folder = argc > 1 ? argv[1] : ".";
  expressions();
  tables();
  hashes();
  threads();
  spef(folder);
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
